module pse_recip (
  input  logic        clk,
  input  logic [15:0] nz,
  input  logic [13:0] nz_floor,
  output logic [2:0]  j,
  output logic [15:0] y1
);

  // slope clamp, then normalize to bit 14
  logic [14:0] clamped;
  logic [2:0]  leading;
  logic [14:0] z;

  assign clamped = $signed(nz) > $signed({2'b00, nz_floor}) ? nz[14:0] : {1'b0, nz_floor};

  always_comb begin
    if (clamped[14]) begin
      leading = 3'd0;
      z = clamped;
    end else if (clamped[13]) begin
      leading = 3'd1;
      z = {clamped[13:0], 1'b0};
    end else if (clamped[12]) begin
      leading = 3'd2;
      z = {clamped[12:0], 2'b00};
    end else if (clamped[11]) begin
      leading = 3'd3;
      z = {clamped[11:0], 3'b000};
    end else begin
      leading = 3'd4;
      z = {clamped[10:0], 4'b0000};
    end
  end

  logic [2:0]  normalize_j;
  logic [11:0] normalize_z;

  always_ff @(posedge clk) begin
    normalize_j <= leading;
    normalize_z <= z[14:3];
  end

  // table
  logic [11:0] table_value;
  logic [11:0] table_y0;
  logic [11:0] table_z;
  logic [2:0]  table_j;

  pse_recip_table u_table (
    .index (normalize_z[10:5]),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    table_y0 <= table_value;
    table_z <= normalize_z;
    table_j <= normalize_j;
  end

  // t = (z >> 3) * y0 is needed in bits 17 to 11 only. For every one of the
  // 16,384 values of z, e = t >> 11 stays within 4064 to 4125, so
  // v = 8192 - e is 4096 plus a 7-bit offset and the clamps never act.
  logic [17:0] error_sum;
  logic [17:0] error_carry;
  logic [17:0] error_sum_q;
  logic [17:0] error_carry_q;
  logic [11:0] error_y0;
  logic [2:0]  error_j;

  pse_multiplier #(
    .MULTIPLIER_WIDTH   (12),
    .MULTIPLICAND_WIDTH (12),
    .SIGNED             (0),
    .WIDTH              (18)
  ) u_error (
    .multiplier   (table_z),
    .multiplicand (table_y0),
    .addends      ('0),
    .sum          (error_sum),
    .carry        (error_carry)
  );

  always_ff @(posedge clk) begin
    error_sum_q <= error_sum;
    error_carry_q <= error_carry;
    error_y0 <= table_y0;
    error_j <= table_j;
  end

  // v - 4096 = (4096 * 2048 + 2047 - t) >> 11, with -t = ~sum + ~carry + 2
  localparam logic [17:0] STEP_BASE = 18'(4096 * 2048 + 2047 + 2);

  logic [17:0] step_sum;
  logic [17:0] step_carry;
  logic [17:0] step;
  logic [6:0]  step_offset;
  logic [11:0] step_y0;
  logic [2:0]  step_j;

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
    step_offset <= step[17:11];
    step_y0 <= error_y0;
    step_j <= error_j;
  end

  // y1 = (y0 * v) >> 8, as (y0 * 4096 + y0 * offset) >> 8
  logic [23:0] refine_sum;
  logic [23:0] refine_carry;
  logic [23:0] refine_sum_q;
  logic [23:0] refine_carry_q;
  logic [2:0]  refine_j;

  pse_multiplier #(
    .MULTIPLIER_WIDTH   (7),
    .MULTIPLICAND_WIDTH (12),
    .SIGNED             (1),
    .WIDTH              (24),
    .ADDENDS            (1),
    .ADDEND_MASK        ({12'hfff, 12'd0})
  ) u_refine (
    .multiplier   (step_offset),
    .multiplicand (step_y0),
    .addends      ({step_y0, 12'd0}),
    .sum          (refine_sum),
    .carry        (refine_carry)
  );

  always_ff @(posedge clk) begin
    refine_sum_q <= refine_sum;
    refine_carry_q <= refine_carry;
    refine_j <= step_j;
  end

  logic [23:0] refined;

  assign refined = refine_sum_q + refine_carry_q;

  always_ff @(posedge clk) begin
    y1 <= refined[23:8];
    j <= refine_j;
  end

  logic unused_bits;

  assign unused_bits = ^{z[2:0], step[10:0], refined[7:0]};

endmodule
