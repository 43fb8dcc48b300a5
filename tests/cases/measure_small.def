VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 42 ;
    - ANTENNA_1 sg13g2_antennanp ;
    - FILLER_0_0 sg13g2_fill_8 ;
    - FILLER_0_8 sg13g2_fill_4 ;
    - FILLER_1_0 sg13g2_fill_1 ;
    - _200_ sg13g2_inv_8 ;
    - _201_ sg13g2_buf_4 ;
    - clkbuf_0_trunk sg13g2_buf_16 ;
    - clkbuf_leaf_0_gated sg13g2_buf_8 ;
    - clkbuf_leaf_1_tree sg13g2_buf_8 ;
    - clock_balance1 sg13g2_buf_2 ;
    - clock_leaf_reg_3 sg13g2_buf_4 ;
    - clock_macro_west_2 sg13g2_buf_16 ;
    - clock_spur_reg_0 sg13g2_buf_8 ;
    - clock_tap_gated1 sg13g2_buf_16 ;
    - clock_trunk_west_0 sg13g2_buf_16 ;
    - eco1_repair_7 sg13g2_buf_4 ;
    - fanout3 sg13g2_buf_1 ;
    - hold1 sg13g2_dlygate4sd3_1 ;
    - hold2 sg13g2_buf_1 ;
    - hold3 sg13g2_dlygate4sd1_1 ;
    - hold4 sg13g2_buf_2 ;
    - hold5 sg13g2_buf_1 ;
    - hold6 sg13g2_buf_1 ;
    - hold_enable sg13g2_nand2_1 ;
    - r_core_a$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_core_b$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_core_c$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_core_d$_DFF_P_ sg13g2_sdfrbpq_2 ;
    - r_core_e$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_reg_a$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_reg_b$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - rebuffer9 sg13g2_dlygate4sd2_1 ;
    - spare_west_00_dly_0 sg13g2_dlygate4sd3_1 ;
    - spare_west_00_flop_0 sg13g2_sdfrbpq_1 ;
    - spare_west_00_nand2_0 sg13g2_nand2_1 ;
    - spare_west_00_tiehi_0 sg13g2_tiehi ;
    - spare_west_00_tielo_0 sg13g2_tielo ;
    - u_gate.u_cell sg13g2_slgcp_1 ;
    - u_logic sg13g2_nand2_1 ;
    - u_sram RM_IHPSG13_1P_64x64_c2_bm_bist ;
    - u_tie_hi sg13g2_tiehi ;
    - u_tie_lo sg13g2_tielo ;
END COMPONENTS
END DESIGN
