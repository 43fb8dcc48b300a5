module sram_reset_bad (
  input core_clk,
  input core_rst_n,
  input [1:0] request
);
  wire high, low, address_q, enable_q, enable_n;
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_dfrbpq_1 u_address (.CLK(core_clk), .D(request[0]), .RESET_B(high), .Q(address_q));
  sg13g2_dfrbpq_1 u_enable (.CLK(core_clk), .D(request[1]), .RESET_B(core_rst_n), .Q(enable_q));
  sg13g2_inv_1 u_invert (.A(enable_q), .Y(enable_n));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK(core_clk), .A_MEN(enable_n), .A_WEN(low), .A_REN(enable_n), .A_DLY(high),
    .A_ADDR({low, low, low, low, low, address_q})
  );
endmodule
