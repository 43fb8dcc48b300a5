set design pse
set top pse_top
set relax_stages 3
set core_utilization 0.53
set aspect_ratio 1.6
# outline fixed at RTL freeze: core 2,489.76 x 1,546.02 um, die 2,509.92 x 1,568.70 um
set core_rows 409
set core_sites 5187

# paths
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set block_dir [file join $project_root flow $design]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set relax_stages [setting_from_env RELAX_STAGES $relax_stages]
set build_dir [setting_from_env BUILD_DIR [file join $project_root build $design]]
set kit_tcl [setting_from_env KIT_TCL [file join $project_root build kit kit.tcl]]
set netlist [setting_from_env NETLIST [file join $build_dir 1_synth.v]]
set sdc_func [setting_from_env SDC_FUNC [file join $project_root constraints pse_func.sdc]]
set sdc_shift [setting_from_env SDC_SHIFT [file join $project_root constraints pse_shift.sdc]]

# layers
set min_signal_layer Metal2
set max_signal_layer Metal5
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4

# port edges
set port_edges {
  west {core_clk core_rst_n pix_*}
  east {res_*}
  north {reg_*}
  south {scan_* test_mode}
}

# clocks and test
set asynchronous_ports {core_rst_n reg_rst_n}
set port_clocks {
  core_clk {pix_* res_*}
  reg_clk {reg_*}
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk reg_clk}
set inverter_cell sg13g2_inv_1

# placement
set place_density 0.62
set tie_separation 2

# shared tie cells
# A tie net keeps the kit's default fanout limit of 8, and its pins lie within
# 100 um of half perimeter, which holds its wire near 150 um and its load
# near 70 fF, under a quarter of the default limit of 0.3 pF.
set tie_fanout 8
set tie_span 100.0

# spare cells
# Each group sits in four rows, every gate input on one of its ties and no
# tie over the fanout limit. The flops' reset pins are tied inactive and their
# data pins low.
set spare_layout {
  {flop_0 sg13g2_sdfrbpq_1 tiehi_0 sg13g2_tiehi tielo_0 sg13g2_tielo inv_0 sg13g2_inv_1}
  {flop_1 sg13g2_sdfrbpq_1 tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo inv_1 sg13g2_inv_1}
  {mux2_0 sg13g2_mux2_1 mux2_1 sg13g2_mux2_1 xor2_0 sg13g2_xor2_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
   nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 tielo_3 sg13g2_tielo}
  {a21oi_0 sg13g2_a21oi_1 o21ai_0 sg13g2_o21ai_1 and2_0 sg13g2_and2_1 or2_0 sg13g2_or2_1 buf4_0 sg13g2_buf_4
   dly_0 sg13g2_dlygate4sd3_1 dly_1 sg13g2_dlygate4sd3_1}
}
set spare_ties {
  tiehi_0 {flop_0/RESET_B flop_1/RESET_B nand2_0 nand2_1 and2_0}
  tielo_0 {flop_0/D flop_1/D nor2_0 nor2_1 or2_0}
  tielo_1 {inv_0 inv_1 mux2_0 mux2_1}
  tielo_2 {xor2_0 a21oi_0 o21ai_0}
  tielo_3 {buf4_0 dly_0 dly_1}
}
set spare_reach 250.0
set pull_margin 30.0
# areas whose groups all carry a flop on reg_clk
set spare_register_areas {solve integrator}
set threads 4

# speed grade
# The block is built for the faster of its two grades, 140 MHz, and signed off
# at both. The functional constraints take the period from core_clk_period_ns.
set flow_core_period 7.14

# planned clock latencies
# Each 512x64 SRAM is clocked early and its read-data capture registers late,
# which the clock tree builds. Until the tree is built, placement and repair see
# the plan as ideal latencies on those clock pins, in ns against the other
# registers, so that they do not chase reads that the tree will mend.
set planned_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set planned_latency {macro -0.30 capture 0.15}

# clock tree and repair
# Trunk nets, which reach no register, run on the two upper signal layers.
set min_trunk_layer Metal4
set setup_margin 0.05
# hold uncertainty of each clock, as the constraints set it
set hold_uncertainty {core_clk 0.05 reg_clk 0.6}

# routing
set router_threads 8

# spare cells by name, in a form that Tcl and Python read alike
set spare_name_pattern {^spare_(west|solve|integrator|stage[0-9]|column|egress)_[0-9]{2}_[a-z0-9]+_[0-9]$}

# guard bands
# setup slack in ns that each stage may lose against the stage before it
set guard_bands [dict create]
# the netlist with ideal clocks and no wires is the reference
dict set guard_bands synthesis 0.0
# placed wires and the scan muxes (about 0.18 ns a path) replace ideal wires
dict set guard_bands placement 0.5
# propagated clocks replace ideal ones, and repair wins back most of the skew
dict set guard_bands clock_tree 0.3
# global routes detour round the macros and read about 0.6 ns worse than placement
dict set guard_bands global_route 0.6
# extraction replaces the global-route estimate and usually reads better
dict set guard_bands detailed_route 0.2
# hold recovery only removes and shrinks delay, which setup can only gain from
dict set guard_bands recovery 0.1
# an ECO round only repairs, so it may lose no more than resizing noise
dict set guard_bands eco 0.1

# hold guard bands
# hold slack in ns that each repair stage keeps beyond the uncertainty, by
# endpoint class: registers captured from the pixel, result and register
# ports, SRAM inputs, and every other endpoint
set hold_bands [dict create]
# global routes: ports 0.13 ns at worst and registers 0.01 ns at the 5th
# percentile (run 18), SRAM inputs 0.157 ns at worst over the three layouts of
# run 42 with the input registers in front of their SRAMs; registers keep the
# ECO's band so that the ECO has little left
dict set hold_bands global_route {register 0.06 port 0.30 sram 0.16}
# extracted wires, also for the hold recovery: ports 0.02 ns and registers
# 0.03 ns at worst (run 18), SRAM inputs 0.03 ns at worst (runs 29 and 33)
dict set hold_bands eco {register 0.05 port 0.12 sram 0.05}

# setup repair reserves
# At 7.14 ns the logic keeps about 0.5 ns after placement, and the stages
# after it lost at most 0.02 ns on the logic in run 22 (global route gained
# 0.16 ns), so placement repairs to 0.25 ns and the clock tree to 0.15 ns.
# Beyond that a stage repairs until its loss is within its band (setup_target
# in the flow library).
set place_setup_margin 0.25
set cts_setup_margin 0.15
