source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir scan.tcl]

open_stage 2_floorplan {slow fast}
read_sdc $sdc_func
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $kit_dont_use

# first placement, for the chain order
global_placement -density $place_density
scan_stitch

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# every switching port gets a buffer of its own, which sign-off asks for
buffer_ports
repair_design
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
check_placement
save_stage 3_place
