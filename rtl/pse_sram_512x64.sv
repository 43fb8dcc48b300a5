module pse_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  // the select is cleared synchronously so that a reset never moves A_MEN near an edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
    end else if (load) begin
      men_q <= req;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (load) begin
      wen_q   <= write;
      ren_q   <= ~write;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_q & ~scan_en),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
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
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
