module pse_multiplier #(
  parameter int                             MULTIPLIER_WIDTH   = 12,
  parameter int                             MULTIPLICAND_WIDTH = 12,
  parameter int                             SIGNED             = 0,
  parameter int                             WIDTH              = 24,
  parameter int                             ADDENDS            = 1,
  parameter logic [ADDENDS-1:0][WIDTH-1:0]  ADDEND_MASK        = '0
) (
  input  logic [MULTIPLIER_WIDTH-1:0]        multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0]      multiplicand,
  input  logic [ADDENDS-1:0][WIDTH-1:0]      addends,
  output logic [WIDTH-1:0]                   sum,
  output logic [WIDTH-1:0]                   carry
);

  // multiplier * multiplicand + addends in carry-save form, from radix-4
  // Booth digits of the multiplier. The multiplier is two's complement when
  // SIGNED is 1, and the multiplicand is always unsigned.
  localparam int EXTENDED = SIGNED != 0 ? MULTIPLIER_WIDTH + MULTIPLIER_WIDTH % 2
                                        : MULTIPLIER_WIDTH + 2 - MULTIPLIER_WIDTH % 2;
  localparam int DIGITS = EXTENDED / 2;
  localparam int FIELD = MULTIPLICAND_WIDTH + 1;
  localparam int NEGATE_ROW = DIGITS;
  localparam int CONSTANT_ROW = DIGITS + 1;
  localparam int ROWS = DIGITS + 2 + ADDENDS;

  // A digit row holds its field, inverted for a negative digit, with the
  // inverted sign one place above. The +1 of each negation goes to the negate
  // row, and the weight of every sign to the constant row.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (FIELD + 2 * digit < WIDTH) begin
        value = value - (WIDTH'(1) << (FIELD + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();

  function automatic logic [ROWS-1:0][WIDTH-1:0] row_mask();
    logic [ROWS-1:0][WIDTH-1:0] mask;
    mask = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int column = 0; column <= FIELD; column++) begin
        if (2 * digit + column < WIDTH) begin
          mask[digit][2*digit+column] = 1'b1;
        end
      end
      if (2 * digit < WIDTH) begin
        mask[NEGATE_ROW][2*digit] = 1'b1;
      end
    end
    mask[CONSTANT_ROW] = CONSTANT;
    for (int addend = 0; addend < ADDENDS; addend++) begin
      mask[DIGITS+2+addend] = ADDEND_MASK[addend];
    end
    return mask;
  endfunction

  logic [EXTENDED:0]          bits;
  logic [FIELD:0]             doubled;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  // bit -1 of the multiplier is 0, and its extension carries the sign
  assign bits[0] = 1'b0;
  assign bits[MULTIPLIER_WIDTH:1] = multiplier;

  if (EXTENDED > MULTIPLIER_WIDTH) begin : extension
    assign bits[EXTENDED:MULTIPLIER_WIDTH+1] = {(EXTENDED - MULTIPLIER_WIDTH){SIGNED != 0 ? multiplier[MULTIPLIER_WIDTH-1] : 1'b0}};
  end

  assign doubled = {1'b0, multiplicand, 1'b0};

  always_comb begin
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic one;
      logic two;
      logic negative;
      logic [FIELD-1:0] field;
      one = bits[2*digit+1] ^ bits[2*digit];
      two = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      negative = bits[2*digit+2];
      for (int column = 0; column < FIELD; column++) begin
        field[column] = ((one & doubled[column+1]) | (two & doubled[column])) ^ negative;
      end
      for (int column = 0; column <= FIELD; column++) begin
        if (2 * digit + column < WIDTH) begin
          rows[digit][2*digit+column] = column == FIELD ? ~negative : field[column];
        end
      end
      if (2 * digit < WIDTH) begin
        rows[NEGATE_ROW][2*digit] = negative;
      end
    end
    rows[CONSTANT_ROW] = CONSTANT;
    for (int addend = 0; addend < ADDENDS; addend++) begin
      rows[DIGITS+2+addend] = addends[addend];
    end
  end

  pse_compressor #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH),
    .MASK  (row_mask())
  ) u_compressor (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
