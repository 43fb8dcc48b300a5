source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
set started [clock seconds]
set step [setting_from_env ROUTE_STEP global]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

open_stage [expr {$step eq "global" ? "4_cts" : "5_1_grt"}] {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_trunk_layer-$max_signal_layer
set_dont_use $kit_dont_use

# The overflow is read from the congestion report, one entry for each
# overfull gcell edge. Markers of an earlier route in the session would be
# written again, so they are cleared first.
proc global_routes {report} {
  file delete $report
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL" && $markers ne ""} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -allow_congestion -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set stream [open $report]
    set overflow [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  return $overflow
}

# The routes are first judged on the layers' whole capacity, and any overflow
# there stops the flow. The guides for detailed routing then come from a
# route with capacity held back on the crowded lower layers (Metal2 takes the
# pin access, Metal3 the short hops), which overflows only where the column
# channel carries every north-south wire of the east half.
proc judged_routes {report} {
  set_global_routing_layer_adjustment Metal2 0
  set_global_routing_layer_adjustment Metal3 0
  set_global_routing_layer_adjustment Metal4-$::max_signal_layer 0
  set overflow [global_routes $report]
  if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges at full capacity, see $report"
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::max_signal_layer 0.15
  set crowded [global_routes [file rootname $report]_adjusted.rpt]
  puts "global route: no overflow at full capacity, $crowded gcell edges over the adjusted capacity"
  return $overflow
}

if {$step eq "global"} {
  set overflow [judged_routes [file join $report_dir 5_1_congestion.rpt]]
  estimate_parasitics -global_routing
  puts "global route before repair: setup [nanoseconds [sta::worst_slack_scene [sta::find_scene slow] max]] ns"

  # antennas
  # Diodes go in on the global routes. What they leave is cured by the
  # detailed router and checked again on its routes.
  global_route -start_incremental
  repair_antennas [lindex $kit_antenna_cell 0] -ratio_margin 10
  detailed_placement
  global_route -end_incremental

  # repair on global routes, with the touched nets routed again
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  set target [setup_target global_route $setup_margin]
  repair_setup_and_hold $target global_route
  detailed_placement
  global_route -end_incremental

  # The new routes of the repaired nets can detour, and the hold buffers sit
  # on shared paths, so setup is repaired once more on the routes as they are.
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_setup global_route -setup_margin $target
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_congestion_repaired.rpt]
  check_antennas -report_file [file join $report_dir 5_1_antenna.rpt]

  # fill before detailed routing, so the router sees the final rows
  filler_placement $kit_fill_cells
  global_connect
  check_placement
  save_stage 5_1_grt
  write_guides [file join $build_dir 5_1_grt.guide]

  # timing on global routes
  estimate_parasitics -global_routing
  report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir 5_1_grt_setup_ends.rpt]
  set figures [stage_figures]
  dict set figures overflow $overflow
  dict set figures seconds [expr {[clock seconds] - $started}]
  record_stage global_route $figures
} else {
  # detailed routing on the guides of the global step
  read_guides [file join $build_dir 5_1_grt.guide]
  set violations [route_in_detail [file join $report_dir 5_route_drc.rpt]]
  puts "detailed route: $violations violations"
  set antennas [check_antennas -report_file [file join $report_dir 5_route_antenna.rpt]]
  puts "detailed route: $antennas antenna violations"

  # The database is written before extraction, which drops the router's patches.
  save_stage 5_route

  # timing on extracted wires
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [file join $build_dir 5_route.spef]
  read_spef [file join $build_dir 5_route.spef]
  report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 \
    > [file join $report_dir 5_route_setup_ends.rpt]
  set figures [stage_figures]
  dict set figures drc $violations
  dict set figures seconds [expr {[clock seconds] - $started}]
  record_stage detailed_route $figures
}
