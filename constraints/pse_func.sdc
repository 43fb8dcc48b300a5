# clocks
# The core clock's period is the speed grade's: 8.51 ns (117.5 MHz) unless the
# global core_clk_period_ns names another. The 140 MHz grade's configuration
# sets it to 7.14 ns, and so does the flow, which builds for the faster grade.
if {[info exists ::core_clk_period_ns]} {
    set core_period $::core_clk_period_ns
} else {
    set core_period 8.51
}
set reg_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.6 [get_clocks reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use outside test mode
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# core_clk: pixel interface
set pixel_inputs [get_ports -filter "direction == input" pix_*]
set_input_delay {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# core_clk: result interface
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_outside -max 3.8 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 3.8 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# core_clk: reset, test and scan chains 0 to 6
set core_quarter [expr {0.25 * $core_period}]
set core_inputs [get_ports [list core_rst_n scan_en test_mode {*}[lmap bit {0 1 2 3 4 5 6} { string cat scan_in\[$bit\] }]]]
set core_outputs [get_ports [lmap bit {0 1 2 3 4 5 6} { string cat scan_out\[$bit\] }]]
set_input_delay {*}$core_outside -max $core_quarter $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_quarter $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# reg_clk: register interface
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 10.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 10.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# reg_clk: reset and scan chain 7
set reg_quarter [expr {0.25 * $reg_period}]
set reg_inputs [get_ports {reg_rst_n scan_in[7]}]
set_input_delay {*}$reg_outside -max $reg_quarter $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# core_rst_n is asserted at any time and released through a two-stage synchronizer, so its release is bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to the core clock, so no hold check applies to it
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asserted at any time and released through a two-stage synchronizer, so its release is bounded by one register period
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous to the register clock, so no hold check applies to it
set_false_path -hold -from [get_ports reg_rst_n]

# crossings
# transfers to reg_clk are toggle handshakes with the data held until acknowledged, so one register period bounds them
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the receiving synchronizer samples core_clk data at any phase, so hold is not checked into reg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# transfers to core_clk are toggle handshakes with the data held until acknowledged, so one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the receiving synchronizer samples reg_clk data at any phase, so hold is not checked into core_clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
