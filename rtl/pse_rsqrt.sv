module pse_rsqrt (
  input  logic        clk,
  input  logic [23:0] n2,
  output logic [3:0]  k,
  output logic [15:0] m_high,
  output logic [15:0] y1
);

  // normalize by pairs of bits
  logic [23:0] shifted16;
  logic [23:0] shifted8;
  logic [23:0] shifted4;
  logic [23:0] normalized;
  logic [3:0]  pairs;

  assign pairs[3] = n2[23:8] == '0;
  assign shifted16 = pairs[3] ? {n2[7:0], 16'd0} : n2;
  assign pairs[2] = shifted16[23:16] == '0;
  assign shifted8 = pairs[2] ? {shifted16[15:0], 8'd0} : shifted16;
  assign pairs[1] = shifted8[23:20] == '0;
  assign shifted4 = pairs[1] ? {shifted8[19:0], 4'd0} : shifted8;
  assign pairs[0] = shifted4[23:22] == '0;
  assign normalized = pairs[0] ? {shifted4[21:0], 2'd0} : shifted4;

  logic [3:0]  normalize_k;
  logic [15:0] normalize_m;

  always_ff @(posedge clk) begin
    normalize_k <= pairs;
    normalize_m <= normalized[23:8];
  end

  // table
  logic [11:0] table_value;
  logic [11:0] table_y0;
  logic [3:0]  table_k;
  logic [15:0] table_m;

  pse_rsqrt_table u_table (
    .index (normalize_m[15:10]),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    table_y0 <= table_value;
    table_k <= normalize_k;
    table_m <= normalize_m;
  end

  // square of y0
  logic [23:0] square_sum;
  logic [23:0] square_carry;
  logic [23:0] square_sum_q;
  logic [23:0] square_carry_q;
  logic [11:0] square_y0;
  logic [3:0]  square_k;
  logic [15:0] square_m;

  pse_square_sum #(
    .COUNT       (1),
    .INPUT_WIDTH (12),
    .SIGNED      (0),
    .WIDTH       (24)
  ) u_square (
    .values (table_y0),
    .sum    (square_sum),
    .carry  (square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    square_y0 <= table_y0;
    square_k <= table_k;
    square_m <= table_m;
  end

  logic [23:0] square;
  logic [11:0] scaled_s;
  logic [11:0] scaled_y0;
  logic [3:0]  scaled_k;
  logic [15:0] scaled_m;

  assign square = square_sum_q + square_carry_q;

  always_ff @(posedge clk) begin
    scaled_s <= square[23:12];
    scaled_y0 <= square_y0;
    scaled_k <= square_k;
    scaled_m <= square_m;
  end

  // w = (m >> 12) * (s >> 12) is needed in bits 17 to 10 only. For every one
  // of the 3,072 values of m >> 12, e = w >> 10 stays within 3970 to 4214,
  // so v = 12288 - e is 8192 plus an 8-bit offset and the clamps of v and y1
  // never act.
  logic [17:0] error_sum;
  logic [17:0] error_carry;
  logic [17:0] error_sum_q;
  logic [17:0] error_carry_q;
  logic [11:0] error_y0;
  logic [3:0]  error_k;
  logic [15:0] error_m;

  pse_multiplier #(
    .MULTIPLIER_WIDTH   (12),
    .MULTIPLICAND_WIDTH (12),
    .SIGNED             (0),
    .WIDTH              (18)
  ) u_error (
    .multiplier   (scaled_m[15:4]),
    .multiplicand (scaled_s),
    .addends      ('0),
    .sum          (error_sum),
    .carry        (error_carry)
  );

  always_ff @(posedge clk) begin
    error_sum_q <= error_sum;
    error_carry_q <= error_carry;
    error_y0 <= scaled_y0;
    error_k <= scaled_k;
    error_m <= scaled_m;
  end

  // v - 8192 = (4096 * 1024 + 1023 - w) >> 10, with -w = ~sum + ~carry + 2
  localparam logic [17:0] STEP_BASE = 18'(4096 * 1024 + 1023 + 2);

  logic [17:0] step_sum;
  logic [17:0] step_carry;
  logic [17:0] step;
  logic [7:0]  step_offset;
  logic [11:0] step_y0;
  logic [3:0]  step_k;
  logic [15:0] step_m;

  pse_compressor #(
    .ROWS  (3),
    .WIDTH (18)
  ) u_step (
    .rows  ({STEP_BASE, ~error_carry_q, ~error_sum_q}),
    .sum   (step_sum),
    .carry (step_carry)
  );

  assign step = step_sum + step_carry;

  always_ff @(posedge clk) begin
    step_offset <= step[17:10];
    step_y0 <= error_y0;
    step_k <= error_k;
    step_m <= error_m;
  end

  // y1 = (y0 * v) >> 9, as (y0 * 8192 + y0 * offset) >> 9
  logic [24:0] refine_sum;
  logic [24:0] refine_carry;
  logic [24:0] refine_sum_q;
  logic [24:0] refine_carry_q;
  logic [3:0]  refine_k;
  logic [15:0] refine_m;

  pse_multiplier #(
    .MULTIPLIER_WIDTH   (8),
    .MULTIPLICAND_WIDTH (12),
    .SIGNED             (1),
    .WIDTH              (25),
    .ADDENDS            (1),
    .ADDEND_MASK        ({12'hfff, 13'd0})
  ) u_refine (
    .multiplier   (step_offset),
    .multiplicand (step_y0),
    .addends      ({step_y0, 13'd0}),
    .sum          (refine_sum),
    .carry        (refine_carry)
  );

  always_ff @(posedge clk) begin
    refine_sum_q <= refine_sum;
    refine_carry_q <= refine_carry;
    refine_k <= step_k;
    refine_m <= step_m;
  end

  logic [24:0] refined;

  assign refined = refine_sum_q + refine_carry_q;

  always_ff @(posedge clk) begin
    y1 <= refined[24:9];
    k <= refine_k;
    m_high <= refine_m;
  end

  logic unused_bits;

  assign unused_bits = ^{normalized[7:0], square[11:0], step[9:0], refined[8:0]};

endmodule
