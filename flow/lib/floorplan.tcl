source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir scan.tcl]
source [file join $flow_lib_dir spares.tcl]

read_physical_views
read_timing_views slow
read_verilog $netlist
link_design $top

source [file join $block_dir floorplan.tcl]

# scan flops and tie cells, and no tap cells on this kit
scan_swap
repair_tie_fanout -separation $tie_separation
source [file join $flow_lib_dir power_grid.tcl]

# Spare groups come after the tie repair, which would give each of their
# inputs a tie cell, and after the grid, whose channel repair found no room
# for its straps beside a group in the column channel.
place_spare_groups $spare_areas
global_connect
save_stage 2_floorplan
