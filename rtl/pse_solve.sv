module pse_solve (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [5:0]         coef_addr,
  input  logic               coef_req,
  input  logic [11:0]        sample_r,
  input  logic [11:0]        sample_g,
  input  logic [11:0]        sample_b,
  input  logic               shadow,
  input  pse_pkg::marks_t    marks,
  input  logic               pixel,
  input  logic               coef_cmd_valid,
  input  pse_pkg::coef_cmd_t coef_cmd,
  output logic               coef_rsp_valid,
  output logic [127:0]       coef_rsp_data,
  output logic [11:0]        gx,
  output logic [11:0]        gy,
  output logic [11:0]        gz,
  output pse_pkg::solved_t   result,
  output logic               result_push,
  output logic               busy
);

  typedef struct packed {
    logic            pixel;
    logic            shadow;
    pse_pkg::marks_t marks;
  } tag_t;

  logic         loop_clk;
  logic         hold_clk;
  logic         sram_load;
  logic         sram_req;
  logic         sram_write;
  logic [5:0]   sram_addr;
  logic [127:0] sram_rdata;
  logic         read_armed_q;
  logic         fresh_q;
  logic         command_sent_q;
  logic         command_done_q;
  logic         command_read_q;
  logic         command_fetch_q;
  logic         rsp_valid_q;
  logic         hold_load;
  logic [127:0] hold_q;
  logic [111:0] coef_q;
  tag_t         l2_tag_q;
  tag_t         l3_tag_q;
  tag_t         l4_tag_q;
  logic [11:0]  l2_r_q;
  logic [11:0]  l2_g_q;
  logic [11:0]  l2_b_q;
  logic [3:0]   l3_shift_q;
  logic [3:0]   l4_shift_q;
  logic [19:0]  rounding;
  logic [35:0]  g_next;
  logic [35:0]  g_q;

  pse_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  // sram inputs
  // A command takes the pixel path's input registers, because the loop is
  // empty while commands arrive. The load after a command drops the enable.
  assign sram_load  = advance | coef_cmd_valid | command_sent_q;
  assign sram_req   = coef_cmd_valid | (advance & coef_req);
  assign sram_write = coef_cmd_valid & coef_cmd.write;
  assign sram_addr  = coef_cmd_valid ? coef_cmd.addr : coef_addr;

  pse_sram_64x64 u_coef_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sram_load),
    .req     (sram_req),
    .write   (sram_write),
    .addr    (sram_addr),
    .wdata   (coef_cmd.data[63:0]),
    .rdata   (sram_rdata[63:0])
  );

  pse_sram_64x64 u_coef_hi (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sram_load),
    .req     (sram_req),
    .write   (sram_write),
    .addr    (sram_addr),
    .wdata   (coef_cmd.data[127:64]),
    .rdata   (sram_rdata[127:64])
  );

  // read tracking
  // fresh_q marks the cycle after an advance on which the macros read a
  // pixel's word, so that word is on sram_rdata now and in hold_q later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_armed_q    <= 1'b0;
      fresh_q         <= 1'b0;
      command_sent_q  <= 1'b0;
      command_done_q  <= 1'b0;
      command_read_q  <= 1'b0;
      command_fetch_q <= 1'b0;
      rsp_valid_q     <= 1'b0;
    end else begin
      if (coef_cmd_valid) begin
        read_armed_q <= 1'b0;
      end else if (advance) begin
        read_armed_q <= coef_req;
      end
      fresh_q         <= advance & read_armed_q;
      command_sent_q  <= coef_cmd_valid;
      command_done_q  <= command_sent_q;
      command_read_q  <= coef_cmd_valid & ~coef_cmd.write;
      command_fetch_q <= command_read_q;
      rsp_valid_q     <= command_done_q;
    end
  end

  // holding register
  // It catches every pixel's word on the edge after its read. A stall then
  // leaves the word here while the macros go on to read the next address.
  assign hold_load = fresh_q | command_fetch_q;

  pse_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= sram_rdata;
    end
  end

  assign coef_rsp_valid = rsp_valid_q;
  assign coef_rsp_data  = hold_q;

  // l2: samples and coefficients
  // The coefficient register takes the macro output straight after a read,
  // and the holding register after a stall.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_tag_q <= '0;
      l2_r_q   <= '0;
      l2_g_q   <= '0;
      l2_b_q   <= '0;
      coef_q   <= '0;
    end else begin
      l2_tag_q <= '{pixel: pixel, shadow: shadow, marks: marks};
      l2_r_q   <= sample_r;
      l2_g_q   <= sample_g;
      l2_b_q   <= sample_b;
      coef_q   <= fresh_q ? sram_rdata[111:0] : hold_q[111:0];
    end
  end

  // l3 to l5 tags
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_tag_q   <= '0;
      l4_tag_q   <= '0;
      l3_shift_q <= '0;
      l4_shift_q <= '0;
    end else begin
      l3_tag_q   <= l2_tag_q;
      l4_tag_q   <= l3_tag_q;
      l3_shift_q <= coef_q[111:108];
      l4_shift_q <= l3_shift_q;
    end
  end

  // half of the last bit shifted out, none for a shift of 0
  assign rounding = (20'd1 << coef_q[111:108]) >> 1;

  // rows of the coefficient matrix
  for (genvar i = 0; i < 3; i++) begin : row
    logic signed [11:0] m_r;
    logic signed [11:0] m_g;
    logic signed [11:0] m_b;
    logic signed [19:0] low_next;
    logic signed [19:0] high_next;
    logic signed [19:0] low_q;
    logic signed [19:0] high_q;
    logic signed [25:0] sum_next;
    logic signed [25:0] sum_q;
    logic signed [25:0] shifted;
    logic signed [11:0] g_row;

    assign m_r = coef_q[36*i +: 12];
    assign m_g = coef_q[36*i+12 +: 12];
    assign m_b = coef_q[36*i+24 +: 12];

    // l3: products split at sample bit 6, rounding with the low half
    assign low_next = m_r * $signed({1'b0, l2_r_q[5:0]})
                    + m_g * $signed({1'b0, l2_g_q[5:0]})
                    + m_b * $signed({1'b0, l2_b_q[5:0]})
                    + $signed(rounding);
    assign high_next = m_r * $signed({1'b0, l2_r_q[11:6]})
                     + m_g * $signed({1'b0, l2_g_q[11:6]})
                     + m_b * $signed({1'b0, l2_b_q[11:6]});

    // l4: sum of the halves
    assign sum_next = 26'(low_q) + (26'(high_q) <<< 6);

    // l5: shift and saturation
    assign shifted = sum_q >>> l4_shift_q;

    always_comb begin
      if (shifted > 26'sd2047) begin
        g_row = 12'sd2047;
      end else if (shifted < -26'sd2048) begin
        g_row = -12'sd2048;
      end else begin
        g_row = shifted[11:0];
      end
    end

    assign g_next[12*i +: 12] = g_row;

    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q  <= '0;
        high_q <= '0;
        sum_q  <= '0;
      end else begin
        low_q  <= low_next;
        high_q <= high_next;
        sum_q  <= sum_next;
      end
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_q <= '0;
    end else begin
      g_q <= g_next;
    end
  end

  assign gx = g_q[11:0];
  assign gy = g_q[23:12];
  assign gz = g_q[35:24];

  // a pixel's result leaves as it enters l5
  assign result.gx     = g_next[11:0];
  assign result.gy     = g_next[23:12];
  assign result.gz     = g_next[35:24];
  assign result.shadow = l4_tag_q.shadow;
  assign result.marks  = l4_tag_q.marks;
  assign result_push   = advance & l4_tag_q.pixel;

  assign busy = l2_tag_q.pixel | l3_tag_q.pixel | l4_tag_q.pixel | command_sent_q
              | command_done_q | rsp_valid_q;

endmodule
