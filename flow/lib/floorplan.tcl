source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir scan.tcl]

read_physical_views
read_timing_views slow
read_verilog $netlist
link_design $top

source [file join $block_dir floorplan.tcl]

# scan flops and tie cells, and no tap cells on this kit
scan_swap
repair_tie_fanout -separation $tie_separation

source [file join $flow_lib_dir power_grid.tcl]
save_stage 2_floorplan
