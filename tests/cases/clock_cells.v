module clock_cells (core_clk,
    reg_clk,
    rst_n,
    scan_en,
    enable,
    in_a,
    in_b,
    out_q);
 input core_clk;
 input reg_clk;
 input rst_n;
 input scan_en;
 input enable;
 input in_a;
 input in_b;
 output [1:0] out_q;

 wire trunk;
 wire gate_clock;
 wire gated;
 wire leaf_gated;
 wire delay_0;
 wire delay_1;
 wire delay_2;
 wire leaf_plain;
 wire invert_0;
 wire macro_clock;
 wire spur;
 wire leaf_reg;
 wire logic_out;
 wire lo;
 wire hi;
 wire q_core_a;
 wire q_core_b;
 wire q_core_c;
 wire q_core_d;
 wire q_reg_a;
 wire q_reg_b;
 wire [63:0] sram_dout;
 wire read_data;
 wire q_read;

 sg13g2_buf_16 clock_trunk_0 (.A(core_clk),
    .X(trunk));
 sg13g2_buf_4 clock_tap_gate (.A(trunk),
    .X(gate_clock));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(gate_clock),
    .GCLK(gated));
 sg13g2_buf_8 clock_leaf_gated (.A(gated),
    .X(leaf_gated));
 sg13g2_buf_2 clock_delay_0 (.A(trunk),
    .X(delay_0));
 sg13g2_buf_2 clock_delay_1 (.A(delay_0),
    .X(delay_1));
 sg13g2_buf_2 clock_delay_2 (.A(delay_1),
    .X(delay_2));
 sg13g2_buf_8 clock_tap_registers (.A(delay_2),
    .X(leaf_plain));
 sg13g2_inv_2 clock_invert_0 (.A(trunk),
    .Y(invert_0));
 sg13g2_inv_2 clock_invert_1 (.A(invert_0),
    .Y(macro_clock));
 sg13g2_buf_4 clock_spur_reg (.A(reg_clk),
    .X(spur));
 sg13g2_buf_8 clock_leaf_reg (.A(spur),
    .X(leaf_reg));

 sg13g2_sdfrbpq_1 \r_core_a$_DFF_P_  (.Q(q_core_a),
    .CLK(leaf_gated),
    .RESET_B(rst_n),
    .SCD(q_reg_b),
    .D(in_a),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_core_b$_DFF_P_  (.Q(q_core_b),
    .CLK(leaf_gated),
    .RESET_B(rst_n),
    .SCD(q_core_a),
    .D(q_core_a),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_core_c$_DFF_P_  (.Q(q_core_c),
    .CLK(leaf_plain),
    .RESET_B(rst_n),
    .SCD(q_core_b),
    .D(logic_out),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_core_d$_DFF_P_  (.Q(q_core_d),
    .CLK(leaf_plain),
    .RESET_B(rst_n),
    .SCD(q_core_c),
    .D(q_core_c),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_reg_a$_DFF_P_  (.Q(q_reg_a),
    .CLK(leaf_reg),
    .RESET_B(rst_n),
    .SCD(in_b),
    .D(in_b),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_reg_b$_DFF_P_  (.Q(q_reg_b),
    .CLK(leaf_reg),
    .RESET_B(rst_n),
    .SCD(q_reg_a),
    .D(q_reg_a),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r_read$_DFF_P_  (.Q(q_read),
    .CLK(leaf_plain),
    .RESET_B(rst_n),
    .SCD(q_core_d),
    .D(read_data),
    .SCE(scan_en));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_sram  (.A_CLK(macro_clock),
    .A_ADDR({lo,
    lo,
    lo,
    lo,
    lo,
    lo}),
    .A_DOUT(sram_dout),
    .A_WEN(lo),
    .A_REN(hi),
    .A_MEN(hi),
    .A_DLY(hi),
    .A_BIST_CLK(lo),
    .A_BIST_EN(lo),
    .A_BIST_MEN(lo),
    .A_BIST_WEN(lo),
    .A_BIST_REN(lo));

 sg13g2_buf_2 u_read_buffer (.A(sram_dout[0]),
    .X(read_data));
 sg13g2_nand2_1 u_logic (.A(q_core_a),
    .B(in_b),
    .Y(logic_out));
 sg13g2_tielo u_tie_lo (.L_LO(lo));
 sg13g2_tiehi u_tie_hi (.L_HI(hi));
 assign out_q[1] = q_core_d;
 assign out_q[0] = q_reg_b;
endmodule
