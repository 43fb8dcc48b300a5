source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
source [file join $flow_lib_dir scan.tcl]
source [file join $flow_lib_dir spares.tcl]

open_stage 2_floorplan {slow fast}
read_sdc $sdc_func
model_clock_plan
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $kit_dont_use

# first placement, for the chain order
global_placement -density $place_density
assign_spare_clocks
scan_stitch

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density
pull_into_spare_reach

# one tie cell for each cluster of placed loads
share_tie_cells
estimate_parasitics -placement

# every switching port gets a buffer of its own, which sign-off asks for
buffer_ports
repair_design

# Setup repair here only sizes and buffers: swapped pins on the arithmetic
# cones kept the equivalence proof of the placed netlist running for over
# half an hour, against under a minute without them.
repair_setup placement -setup_margin $place_setup_margin -skip_pin_swap

detailed_placement
check_placement
save_stage 3_place
