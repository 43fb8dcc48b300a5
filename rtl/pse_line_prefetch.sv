module pse_line_prefetch #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       pairs,
  input  logic             write_slot,
  input  logic             write_done,
  input  logic             pop,
  input  logic [WIDTH-1:0] rdata,
  output logic             read,
  output logic [8:0]       read_addr,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second,
  output logic             has_one,
  output logic             has_two,
  output logic             active
);

  localparam int CREDITS    = DEPTH + 1;
  localparam int COUNT_BITS = $clog2(CREDITS + 1);
  localparam int SECOND     = (DEPTH > 1) ? 1 : 0;

  logic [COUNT_BITS-1:0] used;
  logic [9:0]            lead;
  logic [8:0]            address;
  logic                  flight_load;
  logic                  flight_macro;
  logic                  capture_valid;
  logic [WIDTH-1:0]      capture;
  logic [COUNT_BITS-1:0] stored;
  logic [WIDTH-1:0]      queue [DEPTH];
  logic [WIDTH-1:0]      queue_next [DEPTH];
  logic                  queue_empty;
  logic                  push;
  logic                  pop_queue;
  logic                  can_read;

  // a read is issued only when its word has a place to land and the pair it
  // reads has been rewritten for the line before
  assign can_read = (used < COUNT_BITS'(CREDITS)) & (lead < pairs);
  assign read     = can_read & ~write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used         <= '0;
      lead         <= '0;
      address      <= '0;
      flight_load  <= 1'b0;
      flight_macro <= 1'b0;
    end else begin
      used         <= used + COUNT_BITS'(read) - COUNT_BITS'(pop);
      lead         <= lead + 10'(read) - 10'(write_done);
      flight_load  <= read;
      flight_macro <= flight_load;
      if (read) begin
        address <= ({1'b0, address} + 10'd1 == pairs) ? 9'd0 : address + 9'd1;
      end
    end
  end

  // capture register, loaded on the edge after the macro's read and from nothing else
  logic capture_clk;

  pse_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (flight_macro),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= rdata;
  end

  // the capture register is the tail of the queue and is read directly when the queue is empty
  assign queue_empty = stored == '0;
  assign pop_queue   = pop & ~queue_empty;
  assign push        = capture_valid & ~queue_empty & ((stored < COUNT_BITS'(DEPTH)) | pop)
                     | capture_valid & queue_empty & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      stored        <= '0;
    end else begin
      capture_valid <= flight_macro | (capture_valid & ~push & ~(pop & queue_empty));
      stored        <= stored + COUNT_BITS'(push) - COUNT_BITS'(pop_queue);
    end
  end

  // shift queue with the oldest pair at entry 0, each entry behind its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_capture;
    logic shift;
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    assign take_capture = push & (pop_queue ? (COUNT_BITS'(i + 1) == stored) : (COUNT_BITS'(i) == stored));
    assign shift        = pop_queue & (i < DEPTH - 1);
    assign queue[i]     = entry;

    pse_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_capture | shift),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_inner
      assign queue_next[i] = take_capture ? capture : queue[i+1];
    end else begin : g_last
      assign queue_next[i] = capture;
    end

    always_ff @(posedge entry_clk) begin
      entry <= queue_next[i];
    end
  end

  assign read_addr = address;
  assign head      = queue_empty ? capture : queue[0];
  assign second    = (stored > COUNT_BITS'(1)) ? queue[SECOND] : capture;
  assign has_one   = ~queue_empty | capture_valid;
  assign has_two   = (stored > COUNT_BITS'(1)) | ((stored == COUNT_BITS'(1)) & capture_valid);
  assign active    = can_read | flight_load | flight_macro
                   | (capture_valid & (stored < COUNT_BITS'(DEPTH)));

endmodule
