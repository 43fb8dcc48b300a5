source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
set started [clock seconds]

open_stage 3_place {slow fast}
read_sdc $sdc_func
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_trunk_layer-$max_signal_layer
set_dont_use $kit_dont_use

# trunk, taps and trees
source [file join $block_dir clock.tcl]

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Setup only: hold is first repaired on global routes, whose estimate is
# closer to sign-off than the placement's.
repair_setup clock_tree -setup_margin [setup_target clock_tree $cts_setup_margin]

detailed_placement

# the block's own last touches to the tree, once the repair is placed
if {[llength [info procs trim_clock]]} {
  trim_clock
  detailed_placement
}
check_placement
estimate_parasitics -placement
save_stage 4_cts

set figures [stage_figures]
dict set figures seconds [expr {[clock seconds] - $started}]
record_stage clock_tree $figures

# The clock check after the tree reads wires estimated on global routes,
# one file for each corner loaded (4_cts_slow.spef, 4_cts_fast.spef).
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file [file join $build_dir 4_cts.spef]
