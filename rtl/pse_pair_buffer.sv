module pse_pair_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] head,
  output logic             occupied,
  output logic             full_next
);

  // filled is a thermometer count, so the head is always entry 0
  logic [1:0]       filled;
  logic [1:0]       filled_next;
  logic [WIDTH-1:0] second;
  logic             head_load;
  logic             second_load;
  logic             head_clk;
  logic             second_clk;

  assign head_load = (pop && filled[1]) || (push && (!filled[0] || (pop && !filled[1])));
  assign second_load = push && ((filled[0] && !filled[1] && !pop) || (filled[1] && pop));

  always_comb begin
    case ({push, pop})
      2'b10: filled_next = {filled[0], 1'b1};
      2'b01: filled_next = {1'b0, filled[1]};
      default: filled_next = filled;
    endcase
  end

  assign occupied = filled[0];
  assign full_next = filled_next[1];

  pse_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  pse_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 2'b00;
    end else begin
      filled <= filled_next;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pop && filled[1]) begin
      head <= second;
    end else begin
      head <= data_in;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= '0;
    end else begin
      second <= data_in;
    end
  end

endmodule
