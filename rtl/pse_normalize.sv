module pse_normalize
  import pse_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  config_t   cfg,
  input  logic      in_valid,
  output logic      in_ready,
  input  solved_t   in_data,
  output logic      out_valid,
  input  logic      out_ready,
  output gradient_t out_data,
  output logic      empty
);

  // pipeline registers S1 to S21, then the output buffer
  localparam int STAGES = 21;
  localparam int RSQRT_OUT = 10;
  localparam int RECIP_OUT = 19;

  typedef struct packed {
    logic   zero;
    logic   shadow;
    marks_t marks;
  } side_t;

  // input skid buffer
  logic       input_push;
  logic       input_pop;
  solved_t    input_head;
  logic       input_occupied;
  logic       input_full_next;

  assign input_push = in_valid && in_ready;

  pse_pair_buffer #(
    .WIDTH ($bits(solved_t))
  ) u_input_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (input_push),
    .pop         (input_pop),
    .data_in     (in_data),
    .head        (input_head),
    .occupied    (input_occupied),
    .full_next   (input_full_next)
  );

  // output buffer
  logic       output_push;
  logic       output_pop;
  gradient_t  output_data;
  logic       output_full_next;

  assign output_pop = out_valid && out_ready;

  pse_pair_buffer #(
    .WIDTH ($bits(gradient_t))
  ) u_output_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (output_push),
    .pop         (output_pop),
    .data_in     (output_data),
    .head        (out_data),
    .occupied    (out_valid),
    .full_next   (output_full_next)
  );

  // The pipeline moves on a registered advance that drops as soon as the
  // output buffer is full, which leaves room for the one result still moving.
  // in_ready tracks the skid buffer the same way.
  logic               advance;
  logic [STAGES:1]    valid;
  logic               busy;
  logic               pipe_clk;
  logic [13:0]        nz_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      in_ready <= 1'b0;
      nz_floor <= CONFIG_RESET.nz_min;
    end else begin
      advance <= !output_full_next;
      in_ready <= !input_full_next;
      nz_floor <= cfg.nz_min < 14'd1024 ? 14'd1024 : cfg.nz_min;
    end
  end

  assign input_pop = advance && input_occupied;
  assign output_push = advance && valid[STAGES];
  assign busy = input_occupied || (valid != '0);
  assign empty = !input_occupied && (valid == '0) && !out_valid;

  pse_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (advance && busy),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // valid and side data
  side_t side [1:STAGES];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], input_occupied};
    end
  end

  always_ff @(posedge pipe_clk) begin
    side[1].zero <= input_head.gx == '0 && input_head.gy == '0 && input_head.gz == '0;
    side[1].shadow <= input_head.shadow;
    side[1].marks <= input_head.marks;
    for (int stage = 2; stage <= STAGES; stage++) begin
      side[stage] <= side[stage-1];
    end
  end

  // S1: sum of squares in carry-save form
  logic [2:0][11:0] components;
  logic [23:0]      n2_sum;
  logic [23:0]      n2_carry;
  logic [23:0]      n2_sum_q;
  logic [23:0]      n2_carry_q;
  logic [2:0][11:0] g_delay [1:RSQRT_OUT];

  assign components = {input_head.gz, input_head.gy, input_head.gx};

  pse_square_sum #(
    .COUNT       (3),
    .INPUT_WIDTH (12),
    .SIGNED      (1),
    .WIDTH       (24)
  ) u_squares (
    .values (components),
    .sum    (n2_sum),
    .carry  (n2_carry)
  );

  always_ff @(posedge pipe_clk) begin
    n2_sum_q <= n2_sum;
    n2_carry_q <= n2_carry;
    g_delay[1] <= components;
    for (int stage = 2; stage <= RSQRT_OUT; stage++) begin
      g_delay[stage] <= g_delay[stage-1];
    end
  end

  // S2: n2
  logic [23:0] n2;

  always_ff @(posedge pipe_clk) begin
    n2 <= n2_sum_q + n2_carry_q;
  end

  // S3 to S10: reciprocal square root
  logic [3:0]  rsqrt_k;
  logic [15:0] rsqrt_m;
  logic [15:0] rsqrt_y1;

  pse_rsqrt u_rsqrt (
    .clk    (pipe_clk),
    .n2     (n2),
    .k      (rsqrt_k),
    .m_high (rsqrt_m),
    .y1     (rsqrt_y1)
  );

  // S11: albedo and normal products in carry-save form
  logic [31:0]       albedo_sum;
  logic [31:0]       albedo_carry;
  logic [31:0]       albedo_sum_q;
  logic [31:0]       albedo_carry_q;
  logic [2:0][27:0]  normal_sum;
  logic [2:0][27:0]  normal_carry;
  logic [2:0][27:0]  normal_sum_q;
  logic [2:0][27:0]  normal_carry_q;
  logic [3:0]        product_k;
  logic [3:0]        product_shift;

  // rounding bits 2^(18+k) and 2^(12-k), for k of 0 to 11
  logic [31:0] albedo_rounding;
  logic [27:0] normal_rounding;

  assign albedo_rounding = 32'd1 << (5'd18 + 5'(rsqrt_k));
  assign normal_rounding = 28'd1 << (4'd12 - rsqrt_k);

  pse_multiplier #(
    .MULTIPLIER_WIDTH   (16),
    .MULTIPLICAND_WIDTH (16),
    .SIGNED             (0),
    .WIDTH              (32),
    .ADDENDS            (1),
    .ADDEND_MASK        (32'h3ffc_0000)
  ) u_albedo (
    .multiplier   (rsqrt_m),
    .multiplicand (rsqrt_y1),
    .addends      (albedo_rounding),
    .sum          (albedo_sum),
    .carry        (albedo_carry)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : axis_normal
    pse_multiplier #(
      .MULTIPLIER_WIDTH   (12),
      .MULTIPLICAND_WIDTH (16),
      .SIGNED             (1),
      .WIDTH              (28),
      .ADDENDS            (1),
      .ADDEND_MASK        (28'h000_1ffe)
    ) u_normal (
      .multiplier   (g_delay[RSQRT_OUT][axis]),
      .multiplicand (rsqrt_y1),
      .addends      (normal_rounding),
      .sum          (normal_sum[axis]),
      .carry        (normal_carry[axis])
    );
  end

  always_ff @(posedge pipe_clk) begin
    albedo_sum_q <= albedo_sum;
    albedo_carry_q <= albedo_carry;
    normal_sum_q <= normal_sum;
    normal_carry_q <= normal_carry;
    product_k <= rsqrt_k;
    product_shift <= 4'd11 - rsqrt_k;
  end

  // S12: albedo and normal sums, keeping the bits above the smallest shift
  logic [31:0]      albedo_total;
  logic [12:0]      albedo_high;
  logic [2:0][27:0] normal_total;
  logic [2:0][25:0] normal_high;
  logic [3:0]       total_k;
  logic [3:0]       total_shift;

  assign albedo_total = albedo_sum_q + albedo_carry_q;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_total
    assign normal_total[axis] = normal_sum_q[axis] + normal_carry_q[axis];
  end

  always_ff @(posedge pipe_clk) begin
    albedo_high <= albedo_total[31:19];
    for (int axis = 0; axis < 3; axis++) begin
      normal_high[axis] <= normal_total[axis][27:2];
    end
    total_k <= product_k;
    total_shift <= product_shift;
  end

  // S13: shift and saturate
  logic [12:0]      albedo_shifted;
  logic [11:0]      albedo_delay [13:STAGES];
  logic [2:0][15:0] normal;
  logic [1:0][15:0] normal_delay [13:RECIP_OUT];
  logic [15:0]      nz;

  assign albedo_shifted = albedo_high >> total_k;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_saturate
    logic signed [25:0] shifted;

    assign shifted = $signed(normal_high[axis]) >>> total_shift;

    always_comb begin
      if (shifted > 26'sd16384) begin
        normal[axis] = 16'sd16384;
      end else if (shifted < -26'sd16384) begin
        normal[axis] = -16'sd16384;
      end else begin
        normal[axis] = shifted[15:0];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    albedo_delay[13] <= albedo_shifted[12] ? 12'd4095 : albedo_shifted[11:0];
    normal_delay[13] <= normal[1:0];
    nz <= normal[2];
    for (int stage = 14; stage <= STAGES; stage++) begin
      albedo_delay[stage] <= albedo_delay[stage-1];
    end
    for (int stage = 14; stage <= RECIP_OUT; stage++) begin
      normal_delay[stage] <= normal_delay[stage-1];
    end
  end

  // S14 to S19: slope clamp and reciprocal
  logic [2:0]  recip_j;
  logic [15:0] recip_y1;

  pse_recip u_recip (
    .clk      (pipe_clk),
    .nz       (nz),
    .nz_floor (nz_floor),
    .j        (recip_j),
    .y1       (recip_y1)
  );

  // S20: gradient products in carry-save form
  // p = -((nx * y1 + 2^(19-j)) >>> (20-j)) is taken as
  // (~nx * y1 + y1 + 2^(19-j) - 1) >>> (20-j), which folds the negation
  // and its rounding into the array
  logic [1:0][31:0] gradient_sum;
  logic [1:0][31:0] gradient_carry;
  logic [1:0][31:0] gradient_sum_q;
  logic [1:0][31:0] gradient_carry_q;
  logic [2:0]       gradient_j;
  logic [31:0]      rounding_mask;

  assign rounding_mask = (32'd1 << (5'd19 - 5'(recip_j))) - 32'd1;

  for (genvar axis = 0; axis < 2; axis++) begin : axis_gradient
    pse_multiplier #(
      .MULTIPLIER_WIDTH   (16),
      .MULTIPLICAND_WIDTH (16),
      .SIGNED             (1),
      .WIDTH              (32),
      .ADDENDS            (2),
      .ADDEND_MASK        ({32'h0007_ffff, 32'h0000_ffff})
    ) u_gradient (
      .multiplier   (~normal_delay[RECIP_OUT][axis]),
      .multiplicand (recip_y1),
      .addends      ({rounding_mask, 16'd0, recip_y1}),
      .sum          (gradient_sum[axis]),
      .carry        (gradient_carry[axis])
    );
  end

  always_ff @(posedge pipe_clk) begin
    gradient_sum_q <= gradient_sum;
    gradient_carry_q <= gradient_carry;
    gradient_j <= recip_j;
  end

  // S21: gradient sums, keeping the bits above the smallest shift
  logic [1:0][31:0] gradient_total;
  logic [1:0][15:0] gradient_high;
  logic [2:0]       final_shift;

  for (genvar axis = 0; axis < 2; axis++) begin : axis_gradient_total
    assign gradient_total[axis] = gradient_sum_q[axis] + gradient_carry_q[axis];
  end

  always_ff @(posedge pipe_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      gradient_high[axis] <= gradient_total[axis][31:16];
    end
    final_shift <= 3'd4 - gradient_j;
  end

  // last shift into the output buffer
  // A 32-bit sum shifted right by 16 or more always fits 16 bits, so the
  // saturation of p and q has nothing to do.
  logic signed [15:0] p;
  logic signed [15:0] q;

  assign p = $signed(gradient_high[0]) >>> final_shift;
  assign q = $signed(gradient_high[1]) >>> final_shift;

  always_comb begin
    output_data.albedo = side[STAGES].zero ? 12'd0 : albedo_delay[STAGES];
    output_data.p = side[STAGES].zero ? 16'sd0 : p;
    output_data.q = side[STAGES].zero ? 16'sd0 : q;
    output_data.shadow = side[STAGES].shadow;
    output_data.marks = side[STAGES].marks;
  end

  logic unused_bits;

  assign unused_bits = ^{cfg, albedo_total[18:0], albedo_rounding[31:30], albedo_rounding[17:0], normal_rounding[27:13], normal_rounding[0], rounding_mask[31:19]};

endmodule
