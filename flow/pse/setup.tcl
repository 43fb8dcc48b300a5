set design pse
set top pse_top
set relax_stages 3
set core_utilization 0.53
set aspect_ratio 1.6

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
set threads 4
