create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
