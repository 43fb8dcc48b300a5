module pse_compressor #(
  parameter int                         ROWS  = 3,
  parameter int                         WIDTH = 8,
  parameter logic [ROWS-1:0][WIDTH-1:0] MASK  = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Dadda reduction of the bits that MASK marks, all other bits being 0. At
  // each level a column holds its passed bits, then the sums of its own
  // adders, then the carries of the column below.

  function automatic int level_count();
    int tallest;
    int height;
    int target;
    int levels;
    tallest = 0;
    for (int c = 0; c < WIDTH; c++) begin
      height = 0;
      for (int row = 0; row < ROWS; row++) begin
        height += int'(MASK[row][c]);
      end
      if (height > tallest) begin
        tallest = height;
      end
    end
    target = 2;
    levels = 0;
    while (target < tallest) begin
      target = target * 3 / 2;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;
  localparam int OFFSET = 3;

  typedef logic [LEVELS:0][WIDTH-1:0][15:0] plan_t;

  // heights, adders and bit offsets of every column at every level
  function automatic plan_t make_plan(input int item);
    plan_t plan;
    int height [WIDTH];
    int fulls [WIDTH];
    int halves [WIDTH];
    int targets [LEVELS+1];
    int incoming;
    int excess;
    int total;
    plan = '0;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = 0;
      for (int row = 0; row < ROWS; row++) begin
        height[c] += int'(MASK[row][c]);
      end
    end
    targets[0] = 2;
    for (int l = 1; l <= LEVELS; l++) begin
      targets[l] = targets[l-1] * 3 / 2;
    end
    for (int l = 0; l <= LEVELS; l++) begin
      incoming = 0;
      total = 0;
      for (int c = 0; c < WIDTH; c++) begin
        excess = l < LEVELS ? height[c] + incoming - targets[LEVELS-1-l] : 0;
        fulls[c] = excess > 0 ? excess / 2 : 0;
        halves[c] = excess > 0 ? excess % 2 : 0;
        incoming = fulls[c] + halves[c];
        case (item)
          HEIGHT: plan[l][c] = 16'(height[c]);
          FULL: plan[l][c] = 16'(fulls[c]);
          HALF: plan[l][c] = 16'(halves[c]);
          default: plan[l][c] = 16'(total);
        endcase
        total += height[c];
      end
      for (int c = WIDTH - 1; c >= 0; c--) begin
        height[c] = height[c] - 2 * fulls[c] - halves[c];
        if (c > 0) begin
          height[c] += fulls[c-1] + halves[c-1];
        end
      end
    end
    return plan;
  endfunction

  localparam plan_t HEIGHTS = make_plan(HEIGHT);
  localparam plan_t FULLS = make_plan(FULL);
  localparam plan_t HALVES = make_plan(HALF);
  localparam plan_t OFFSETS = make_plan(OFFSET);

  typedef logic [WIDTH-1:0][ROWS-1:0][7:0] source_t;

  // row of each marked bit of a column, in order
  function automatic source_t make_sources();
    source_t sources;
    int seen;
    sources = source_t'(0);
    for (int c = 0; c < WIDTH; c++) begin
      seen = 0;
      for (int row = 0; row < ROWS; row++) begin
        if (MASK[row][c]) begin
          sources[c][seen] = 8'(row);
          seen++;
        end
      end
    end
    return sources;
  endfunction

  localparam source_t SOURCES = make_sources();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int TOTAL = int'(OFFSETS[l][WIDTH-1]) + int'(HEIGHTS[l][WIDTH-1]);
    logic [TOTAL-1:0] bits;

    for (genvar c = 0; c < WIDTH; c++) begin : column
      localparam int BASE = int'(OFFSETS[l][c]);

      if (l == 0) begin : inputs
        for (genvar i = 0; i < int'(HEIGHTS[0][c]); i++) begin : copy
          assign bits[BASE+i] = rows[int'(SOURCES[c][i])][c];
        end
      end else begin : reduce
        localparam int ABOVE = int'(OFFSETS[l-1][c]);
        localparam int ADDERS = int'(FULLS[l-1][c]);
        localparam int PAIRS = int'(HALVES[l-1][c]);
        localparam int PASSED = int'(HEIGHTS[l-1][c]) - 3 * ADDERS - 2 * PAIRS;

        for (genvar i = 0; i < PASSED; i++) begin : pass
          assign bits[BASE+i] = level[l-1].bits[ABOVE+3*ADDERS+2*PAIRS+i];
        end

        for (genvar k = 0; k < ADDERS; k++) begin : full_sum
          assign bits[BASE+PASSED+k] = ^level[l-1].bits[ABOVE+3*k +: 3];
        end

        for (genvar k = 0; k < PAIRS; k++) begin : half_sum
          assign bits[BASE+PASSED+ADDERS+k] = ^level[l-1].bits[ABOVE+3*ADDERS+2*k +: 2];
        end

        if (c > 0) begin : carries
          localparam int BELOW = int'(OFFSETS[l-1][c-1]);
          localparam int BELOW_ADDERS = int'(FULLS[l-1][c-1]);
          localparam int BELOW_PAIRS = int'(HALVES[l-1][c-1]);

          for (genvar k = 0; k < BELOW_ADDERS; k++) begin : full_carry
            logic [2:0] in;
            assign in = level[l-1].bits[BELOW+3*k +: 3];
            assign bits[BASE+PASSED+ADDERS+PAIRS+k] = (in[0] & in[1]) | (in[0] & in[2]) | (in[1] & in[2]);
          end

          for (genvar k = 0; k < BELOW_PAIRS; k++) begin : half_carry
            assign bits[BASE+PASSED+ADDERS+PAIRS+BELOW_ADDERS+k] = &level[l-1].bits[BELOW+3*BELOW_ADDERS+2*k +: 2];
          end
        end
      end
    end
  end

  logic unused_rows;

  assign unused_rows = ^(rows & ~MASK);

  for (genvar c = 0; c < WIDTH; c++) begin : result
    localparam int FINAL = int'(HEIGHTS[LEVELS][c]);
    localparam int BASE = int'(OFFSETS[LEVELS][c]);

    if (FINAL > 0) begin : first
      assign sum[c] = level[LEVELS].bits[BASE];
    end else begin : none
      assign sum[c] = 1'b0;
    end

    if (FINAL > 1) begin : second
      assign carry[c] = level[LEVELS].bits[BASE+1];
    end else begin : single
      assign carry[c] = 1'b0;
    end
  end

endmodule
