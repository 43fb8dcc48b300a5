source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
source $::env(ECO_DONT_TOUCH)
source $::env(ECO_CHANGES)
set started [clock seconds]
set report_dir [file join $build_dir reports]

read_physical_views
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# dont_touch as the edit left it, since a DEF does not carry it
foreach name $eco_dont_touch_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $eco_dont_touch_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "eco final: dont_touch on [llength $eco_dont_touch_insts] cells and [llength $eco_dont_touch_nets] nets"

check_placement
set wiring_faults [check_wiring]
puts "eco final: $wiring_faults wiring faults"

# the router's own rule check and the antenna check on the whole block
set drc_report [file join $report_dir eco_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set violations [router_violations $drc_report]
set antenna_nets [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
puts "eco final: $violations router violations, $antenna_nets antenna violations"

save_stage 6_final
write_verilog -remove_cells $kit_fill_cells [file join $build_dir 6_final.v]

# extracted timing at both corners
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir 6_final.spef]
read_spef [file join $build_dir 6_final.spef]
set figures [stage_figures]
puts "eco final: [join [lmap {name value} $figures { string cat $name=$value }] { }]"
report_checks -path_delay min_max -to [get_pins $eco_endpoints] -scene slow -format end -group_path_count 8 -endpoint_path_count 1
report_checks -path_delay min_max -to [get_pins $eco_endpoints] -scene fast -format end -group_path_count 8 -endpoint_path_count 1
puts "eco final: written in [expr {[clock seconds] - $started}] s"
if {$violations || $antenna_nets || $wiring_faults} {
  puts "eco final: FAIL, the changed block has router, antenna or wiring faults"
  exit 1
}
