source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_lib_dir stage.tcl]
set started [clock seconds]
set report_dir [file join $build_dir reports]

open_stage 5_recover {slow fast}
close [open [file join $report_dir hold_cells_eco.txt] w]
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_trunk_layer-$max_signal_layer
set_dont_use $kit_dont_use

proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef [file join $::build_dir $name.spef]
  read_spef [file join $::build_dir $name.spef]
}

# what is left on the routed block
# Hold counts as left where an endpoint has less than its class's ECO band.
proc violations {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set margin [apply_hold_bands eco]
  set hold [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) < $margin * 1e-9}]
  clear_hold_bands
  return [dict create \
    setup [expr {[sta::worst_slack_scene $slow max] < 0}] \
    hold $hold \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}
extracted_timing 5_eco_before
set found [violations]
puts "eco: before [join [lmap {name count} $found { string cat $name=$count }] { }]"

if {[tcl::mathop::+ {*}[dict values $found]] == 0} {
  puts "eco: nothing to repair"
} else {
  # One round: fill out, repairs on the extracted wires, the touched nets
  # routed again globally and in detail, fill back.
  remove_fillers
  read_guides [file join $build_dir 5_recover.guide]
  global_route -start_incremental
  repair_design
  repair_setup_and_hold $setup_margin eco
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $report_dir 5_eco_congestion.rpt]
  route_in_detail [file join $report_dir 5_eco_drc.rpt]
  filler_placement $kit_fill_cells
  global_connect
  check_placement
}

detailed_route -check_only -output_drc [file join $report_dir 5_eco_drc.rpt]
set violations [router_violations [file join $report_dir 5_eco_drc.rpt]]
check_antennas -report_file [file join $report_dir 5_eco_antenna.rpt]
save_stage 5_eco

extracted_timing 5_eco
set left [violations]
puts "eco: after [join [lmap {name count} $left { string cat $name=$count }] { }], $violations router violations"
set figures [stage_figures]
dict set figures drc $violations
dict set figures seconds [expr {[clock seconds] - $started}]
record_stage eco $figures
