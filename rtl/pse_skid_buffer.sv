module pse_skid_buffer #(
  parameter int WIDTH      = 8,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             valid_head;
  logic             valid_tail;
  logic             ready_q;
  logic [WIDTH-1:0] data_head;
  logic [WIDTH-1:0] data_tail;
  logic             put;
  logic             take;
  logic             load_head;
  logic             load_tail;
  logic [WIDTH-1:0] next_head;

  assign put  = in_valid & ready_q;
  assign take = valid_head & out_ready;

  // the head is a fixed register and drives out_data directly
  assign load_head = (take & valid_tail) | (put & (take | ~valid_head));
  assign load_tail = put & valid_head & ~take;
  assign next_head = valid_tail ? data_tail : in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_head <= 1'b0;
      valid_tail <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      valid_head <= put | valid_tail | (valid_head & ~take);
      valid_tail <= (valid_tail & ~take) | load_tail;
      ready_q    <= ~((valid_tail & ~take) | load_tail);
    end
  end

  // data words are clocked through their own gates instead of hold multiplexers
  logic head_clk;
  logic tail_clk;

  pse_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  pse_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (load_tail),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  generate
    if (RESET_DATA) begin : g_reset
      always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
          data_head <= '0;
        end else begin
          data_head <= next_head;
        end
      end

      always_ff @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
          data_tail <= '0;
        end else begin
          data_tail <= in_data;
        end
      end
    end else begin : g_plain
      always_ff @(posedge head_clk) begin
        data_head <= next_head;
      end

      always_ff @(posedge tail_clk) begin
        data_tail <= in_data;
      end
    end
  endgenerate

  assign in_ready  = ready_q;
  assign out_valid = valid_head;
  assign out_data  = data_head;

endmodule
