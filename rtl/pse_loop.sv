module pse_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  pse_pkg::config_t   cfg,
  input  logic               in_valid,
  output logic               in_ready,
  input  pse_pkg::loop_in_t  in_data,
  output logic               out_valid,
  input  logic               out_ready,
  output pse_pkg::solved_t   out_data,
  input  logic               coef_cmd_valid,
  input  pse_pkg::coef_cmd_t coef_cmd,
  output logic               coef_rsp_valid,
  output logic [127:0]       coef_rsp_data,
  output logic               empty
);

  typedef struct packed {
    pse_pkg::loop_in_t pixel;
    logic [13:0]       total;
  } entry_t;

  logic              advance;
  logic              entry_clk;
  logic              exit_clk;
  logic              entry_push;
  logic              entry_head_load;
  logic              entry_spare_load;
  logic              entry_head_valid_next;
  logic              entry_spare_valid_next;
  logic              entry_head_valid_q;
  logic              entry_spare_valid_q;
  logic              in_ready_q;
  entry_t            entry_in;
  entry_t            entry_head_next;
  entry_t            entry_head_q;
  entry_t            entry_spare_q;
  logic              exit_push;
  logic              exit_pop;
  logic              exit_head_load;
  logic              exit_spare_load;
  logic              exit_head_valid_next;
  logic              exit_spare_valid_next;
  logic              exit_head_valid_q;
  logic              exit_spare_valid_q;
  logic              exit_room_q;
  pse_pkg::solved_t  exit_head_next;
  pse_pkg::solved_t  exit_head_q;
  pse_pkg::solved_t  exit_spare_q;
  pse_pkg::solved_t  result;
  logic [1:0]        row_case;
  logic [5:0]        coef_addr;
  logic              coef_req;
  logic [11:0]       sample_r;
  logic [11:0]       sample_g;
  logic [11:0]       sample_b;
  logic              shadow;
  pse_pkg::marks_t   marks;
  logic              pixel;
  logic [11:0]       gx;
  logic [11:0]       gy;
  logic [11:0]       gz;
  logic [11:0]       prediction;
  logic              classify_busy;
  logic              solve_busy;

  // loop enable
  // Both terms are registers, so the enable is one gate deep. The exit room
  // is exact because a push needs only the free entry seen after the last edge.
  assign advance = entry_head_valid_q & exit_room_q;

  // entry buffer
  // The sum of the samples is formed on the way in, to shorten the
  // classification in c1.
  assign entry_push = in_valid & in_ready_q;
  assign entry_in.pixel = in_data;
  assign entry_in.total = 14'(in_data.r) + 14'(in_data.g) + 14'(in_data.b);

  always_comb begin
    entry_head_load        = 1'b0;
    entry_spare_load       = 1'b0;
    entry_head_next        = entry_in;
    entry_head_valid_next  = entry_head_valid_q;
    entry_spare_valid_next = entry_spare_valid_q;
    if (advance) begin
      if (entry_spare_valid_q) begin
        entry_head_load        = 1'b1;
        entry_head_next        = entry_spare_q;
        entry_spare_load       = entry_push;
        entry_spare_valid_next = entry_push;
      end else begin
        entry_head_load       = entry_push;
        entry_head_valid_next = entry_push;
      end
    end else if (entry_push) begin
      if (entry_head_valid_q) begin
        entry_spare_load       = 1'b1;
        entry_spare_valid_next = 1'b1;
      end else begin
        entry_head_load       = 1'b1;
        entry_head_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_head_valid_q  <= 1'b0;
      entry_spare_valid_q <= 1'b0;
      in_ready_q          <= 1'b0;
    end else begin
      entry_head_valid_q  <= entry_head_valid_next;
      entry_spare_valid_q <= entry_spare_valid_next;
      in_ready_q          <= !entry_spare_valid_next;
    end
  end

  pse_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_push | advance),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_head_q  <= '0;
      entry_spare_q <= '0;
    end else begin
      if (entry_head_load) begin
        entry_head_q <= entry_head_next;
      end
      if (entry_spare_load) begin
        entry_spare_q <= entry_in;
      end
    end
  end

  assign in_ready = in_ready_q;

  // loop section
  pse_classify u_classify (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg        (cfg),
    .advance    (advance),
    .entry      (entry_head_q.pixel),
    .total      (entry_head_q.total),
    .prediction (prediction),
    .row_case   (row_case),
    .coef_addr  (coef_addr),
    .coef_req   (coef_req),
    .sample_r   (sample_r),
    .sample_g   (sample_g),
    .sample_b   (sample_b),
    .shadow     (shadow),
    .marks      (marks),
    .pixel      (pixel),
    .busy       (classify_busy)
  );

  pse_solve u_solve (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .coef_addr      (coef_addr),
    .coef_req       (coef_req),
    .sample_r       (sample_r),
    .sample_g       (sample_g),
    .sample_b       (sample_b),
    .shadow         (shadow),
    .marks          (marks),
    .pixel          (pixel),
    .coef_cmd_valid (coef_cmd_valid),
    .coef_cmd       (coef_cmd),
    .coef_rsp_valid (coef_rsp_valid),
    .coef_rsp_data  (coef_rsp_data),
    .gx             (gx),
    .gy             (gy),
    .gz             (gz),
    .result         (result),
    .result_push    (exit_push),
    .busy           (solve_busy)
  );

  pse_forward u_forward (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg        (cfg),
    .advance    (advance),
    .row_case   (row_case),
    .gx         (gx),
    .gy         (gy),
    .gz         (gz),
    .prediction (prediction)
  );

  // exit buffer
  assign exit_pop = exit_head_valid_q & out_ready;

  always_comb begin
    exit_head_load        = 1'b0;
    exit_spare_load       = 1'b0;
    exit_head_next        = result;
    exit_head_valid_next  = exit_head_valid_q;
    exit_spare_valid_next = exit_spare_valid_q;
    if (exit_pop) begin
      if (exit_spare_valid_q) begin
        exit_head_load        = 1'b1;
        exit_head_next        = exit_spare_q;
        exit_spare_load       = exit_push;
        exit_spare_valid_next = exit_push;
      end else begin
        exit_head_load       = exit_push;
        exit_head_valid_next = exit_push;
      end
    end else if (exit_push) begin
      if (exit_head_valid_q) begin
        exit_spare_load       = 1'b1;
        exit_spare_valid_next = 1'b1;
      end else begin
        exit_head_load       = 1'b1;
        exit_head_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_head_valid_q  <= 1'b0;
      exit_spare_valid_q <= 1'b0;
      exit_room_q        <= 1'b0;
    end else begin
      exit_head_valid_q  <= exit_head_valid_next;
      exit_spare_valid_q <= exit_spare_valid_next;
      exit_room_q        <= !exit_spare_valid_next;
    end
  end

  pse_clock_gate u_exit_gate (
    .clk       (clk),
    .enable    (exit_push | exit_pop),
    .scan_en   (scan_en),
    .gated_clk (exit_clk)
  );

  always_ff @(posedge exit_clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_head_q  <= '0;
      exit_spare_q <= '0;
    end else begin
      if (exit_head_load) begin
        exit_head_q <= exit_head_next;
      end
      if (exit_spare_load) begin
        exit_spare_q <= result;
      end
    end
  end

  assign out_valid = exit_head_valid_q;
  assign out_data  = exit_head_q;

  assign empty = !entry_head_valid_q & !classify_busy & !solve_busy & !exit_head_valid_q;

endmodule
