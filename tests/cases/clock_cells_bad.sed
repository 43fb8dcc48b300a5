# delay cells in the gate branch and the balance run, one keeping its tap name
s/^ sg13g2_buf_4 clock_tap_gate / sg13g2_dlygate4sd3_1 clock_tap_gate /
s/^ sg13g2_buf_2 clock_delay_1 / sg13g2_dlygate4sd3_1 clock_delay_1 /
# buf_1 in the balance run and on the reg_clk spur
s/^ sg13g2_buf_2 clock_delay_2 / sg13g2_buf_1 clock_delay_2 /
s/^ sg13g2_buf_4 clock_spur_reg / sg13g2_buf_1 clock_spur_reg /
# the trunk drives a logic input
/^ sg13g2_nand2_1 u_logic /,/;/s/\.B(in_b)/.B(trunk)/
# the SRAM read no longer reaches its capture register
s/\.A(sram_dout\[0\])/.A(in_a)/
