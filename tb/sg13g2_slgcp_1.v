module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  // The Liberty view gives this cell as a state table, which the model generator
  // does not translate, so the latch is written here from that table.
  reg enable;

  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable = GATE | SCE;
    end else if (CLK !== 1'b1) begin
      enable = (enable === (GATE | SCE)) ? enable : 1'bx;
    end
  end

  assign GCLK = CLK & enable;

endmodule
