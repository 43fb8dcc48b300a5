module pse_square_sum #(
  parameter int COUNT       = 1,
  parameter int INPUT_WIDTH = 12,
  parameter int SIGNED      = 0,
  parameter int WIDTH       = 24
) (
  input  logic [COUNT-1:0][INPUT_WIDTH-1:0] values,
  output logic [WIDTH-1:0]                  sum,
  output logic [WIDTH-1:0]                  carry
);

  // sum of squares in carry-save form, on the folded array in which each
  // cross product a_i a_j appears once, one column up. A signed value is
  // squared as a^2 + s * (2a + 1), with a = value xor s and s its sign,
  // so no negation sits in front of the array.
  localparam int MAGNITUDE = INPUT_WIDTH - SIGNED;
  localparam int TERM_ROWS = MAGNITUDE + SIGNED;
  localparam int ROWS = COUNT * TERM_ROWS;

  function automatic logic [ROWS-1:0][WIDTH-1:0] row_mask();
    logic [ROWS-1:0][WIDTH-1:0] mask;
    mask = '0;
    for (int term = 0; term < COUNT; term++) begin
      for (int row = 0; row < MAGNITUDE; row++) begin
        if (2 * row < WIDTH) begin
          mask[term*TERM_ROWS+row][2*row] = 1'b1;
        end
        for (int column = row + 1; column < MAGNITUDE; column++) begin
          if (row + column + 1 < WIDTH) begin
            mask[term*TERM_ROWS+row][row+column+1] = 1'b1;
          end
        end
      end
      if (SIGNED != 0) begin
        for (int column = 0; column <= MAGNITUDE; column++) begin
          mask[term*TERM_ROWS+MAGNITUDE][column] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  always_comb begin
    rows = '0;
    for (int term = 0; term < COUNT; term++) begin
      logic sign;
      logic [MAGNITUDE-1:0] magnitude;
      sign = SIGNED != 0 ? values[term][INPUT_WIDTH-1] : 1'b0;
      magnitude = values[term][MAGNITUDE-1:0] ^ {MAGNITUDE{sign}};
      for (int row = 0; row < MAGNITUDE; row++) begin
        if (2 * row < WIDTH) begin
          rows[term*TERM_ROWS+row][2*row] = magnitude[row];
        end
        for (int column = row + 1; column < MAGNITUDE; column++) begin
          if (row + column + 1 < WIDTH) begin
            rows[term*TERM_ROWS+row][row+column+1] = magnitude[row] & magnitude[column];
          end
        end
      end
      if (SIGNED != 0) begin
        rows[term*TERM_ROWS+MAGNITUDE][MAGNITUDE:0] = {magnitude, 1'b1} & {(MAGNITUDE + 1){sign}};
      end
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
