module measure_small (core_clk,
    reg_clk,
    rst_n,
    scan_en,
    in_a,
    in_b,
    out_y,
    out_q);
 input core_clk;
 input reg_clk;
 input rst_n;
 input scan_en;
 input in_a;
 input in_b;
 output out_y;
 output [1:0] out_q;

 wire trunk;
 wire tap;
 wire gated;
 wire leaf_gated;
 wire balance;
 wire macro_clock;
 wire tree_top;
 wire tree_mid;
 wire leaf_plain;
 wire leaf_mid;
 wire spur;
 wire leaf_reg;
 wire enable;
 wire lo;
 wire hi;
 wire h1;
 wire h2;
 wire h3;
 wire h4;
 wire h6;
 wire r9;
 wire e7;
 wire f3;
 wire logic_out;
 wire q_core_a;
 wire q_core_b;
 wire q_core_c;
 wire q_core_d;
 wire q_core_e;
 wire q_reg_a;
 wire q_reg_b;
 wire q_spare;
 wire spare_west_00_tiehi_0;
 wire spare_west_00_tielo_0;
 wire [1:0] dout;

 sg13g2_buf_16 clock_trunk_west_0 (.A(core_clk),
    .X(trunk));
 sg13g2_buf_16 clock_tap_gated1 (.A(trunk),
    .X(tap));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(tap),
    .GCLK(gated));
 sg13g2_buf_8 clkbuf_leaf_0_gated (.A(gated),
    .X(leaf_gated));
 sg13g2_buf_2 clock_balance1 (.A(trunk),
    .X(balance));
 sg13g2_buf_16 clock_macro_west_2 (.A(balance),
    .X(macro_clock));
 sg13g2_buf_16 clkbuf_0_trunk (.A(trunk),
    .X(tree_top));
 sg13g2_inv_8 _200_ (.A(tree_top),
    .Y(leaf_plain));
 sg13g2_buf_4 _201_ (.A(tree_top),
    .X(tree_mid));
 sg13g2_buf_8 clkbuf_leaf_1_tree (.A(tree_mid),
    .X(leaf_mid));
 sg13g2_buf_8 clock_spur_reg_0 (.A(reg_clk),
    .X(spur));
 sg13g2_buf_4 clock_leaf_reg_3 (.A(spur),
    .X(leaf_reg));

 sg13g2_sdfrbpq_1 \r_core_a$_DFF_P_  (.Q(q_core_a),
    .CLK(leaf_gated),
    .RESET_B(rst_n),
    .SCD(f3),
    .D(h2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_core_b$_DFF_P_  (.Q(q_core_b),
    .CLK(leaf_gated),
    .RESET_B(rst_n),
    .SCD(h2),
    .D(q_core_a),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_core_c$_DFF_P_  (.Q(q_core_c),
    .CLK(leaf_plain),
    .RESET_B(rst_n),
    .SCD(q_core_b),
    .D(e7),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \r_core_d$_DFF_P_  (.Q(q_core_d),
    .CLK(leaf_plain),
    .RESET_B(rst_n),
    .SCD(q_core_c),
    .D(out_y),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_core_e$_DFF_P_  (.Q(q_core_e),
    .CLK(leaf_mid),
    .RESET_B(rst_n),
    .SCD(q_core_d),
    .D(logic_out),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_reg_a$_DFF_P_  (.Q(q_reg_a),
    .CLK(leaf_reg),
    .RESET_B(rst_n),
    .SCD(q_spare),
    .D(in_b),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_reg_b$_DFF_P_  (.Q(q_reg_b),
    .CLK(leaf_reg),
    .RESET_B(rst_n),
    .SCD(q_reg_a),
    .D(h4),
    .SCE(scan_en));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_sram  (.A_CLK(macro_clock),
    .A_ADDR({lo,
    lo,
    lo,
    lo,
    lo,
    r9}),
    .A_DOUT({dout[1],
    dout[0]}),
    .A_WEN(lo),
    .A_REN(hi),
    .A_MEN(hi),
    .A_DLY(hi),
    .A_BIST_CLK(lo),
    .A_BIST_EN(lo));

 sg13g2_dlygate4sd3_1 hold1 (.A(in_a),
    .X(h1));
 sg13g2_buf_1 hold2 (.A(h1),
    .X(h2));
 sg13g2_dlygate4sd1_1 hold3 (.A(q_core_a),
    .X(h3));
 sg13g2_buf_2 hold4 (.A(q_reg_a),
    .X(h4));
 sg13g2_dlygate4sd2_1 rebuffer9 (.A(q_core_b),
    .X(r9));
 sg13g2_buf_1 hold5 (.A(q_core_c),
    .X(out_y));
 sg13g2_buf_1 hold6 (.A(q_core_d),
    .X(h6));
 sg13g2_buf_4 eco1_repair_7 (.A(q_reg_b),
    .X(e7));
 sg13g2_buf_1 fanout3 (.A(q_core_e),
    .X(f3));
 sg13g2_nand2_1 u_logic (.A(h6),
    .B(in_b),
    .Y(logic_out));
 sg13g2_nand2_1 hold_enable (.A(in_b),
    .B(q_reg_b),
    .Y(enable));
 sg13g2_tielo u_tie_lo (.L_LO(lo));
 sg13g2_tiehi u_tie_hi (.L_HI(hi));
 sg13g2_antennanp ANTENNA_1 (.A(in_a));

 sg13g2_sdfrbpq_1 spare_west_00_flop_0 (.Q(q_spare),
    .CLK(leaf_reg),
    .RESET_B(spare_west_00_tiehi_0),
    .SCD(h3),
    .D(spare_west_00_tielo_0),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 spare_west_00_dly_0 (.A(spare_west_00_tielo_0),
    .X());
 sg13g2_nand2_1 spare_west_00_nand2_0 (.A(spare_west_00_tiehi_0),
    .B(spare_west_00_tiehi_0),
    .Y());
 sg13g2_tiehi spare_west_00_tiehi_0 (.L_HI(spare_west_00_tiehi_0));
 sg13g2_tielo spare_west_00_tielo_0 (.L_LO(spare_west_00_tielo_0));
 assign out_q[1] = dout[1];
 assign out_q[0] = q_core_e;
endmodule
