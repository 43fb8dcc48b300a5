VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 19 ;
    - _150_ sg13g2_buf_1 ;
    - hold_enable sg13g2_nand2_1 ;
    - r_core_a$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_core_b$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_core_c$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_core_d$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_core_e$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_reg_a$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - r_reg_b$_DFF_P_ sg13g2_sdfrbpq_1 ;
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
