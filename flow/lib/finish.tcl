source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
set started [clock seconds]

open_stage 5_eco {slow fast}
global_connect
check_placement
set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"
save_stage 6_final
write_verilog -remove_cells $kit_fill_cells [file join $build_dir 6_final.v]
puts "final: written in [expr {[clock seconds] - $started}] s"
