module pse_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        input_clk;
  logic        men_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;

  pse_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // input registers
  // No asynchronous reset here, so a reset never moves a pin inside the
  // macro's setup and hold window. The enable clears on the clock instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
    end else if (load) begin
      men_q <= req;
    end
  end

  always_ff @(posedge input_clk) begin
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_q & ~scan_en),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
