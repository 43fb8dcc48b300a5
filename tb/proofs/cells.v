// clock gate: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @* begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
