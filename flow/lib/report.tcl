source [file join [file dirname [info script]] common.tcl]

set stage [setting_from_env REPORT_STAGE 3_place]
open_stage $stage {slow fast}
read_sdc $sdc_func
if {$stage eq "3_place"} {
  source [file join $flow_lib_dir stage.tcl]
  model_clock_plan
}
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# The SDC sets the 5% derates too. They are set again here so that every
# report carries them whatever the SDC holds.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

proc nanoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc first_slack {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp {(-?[0-9.]+)\s+slack \(} $text -> slack]} {
    return $slack
  }
  return "none"
}

# setup at slow, the worst 20 paths of each group
set slow [sta::find_scene slow]
puts "setup slow: worst [nanoseconds [sta::worst_slack_scene $slow max]] ns,\
  total negative [nanoseconds [sta::total_negative_slack_scene_cmd $slow max]] ns"
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > [file join $report_dir ${stage}_setup.rpt]
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 \
  > [file join $report_dir ${stage}_setup_ends.rpt]

# hold at slow and fast, over all and into the SRAMs
set sram_inputs {}
foreach macro [macro_instances] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] in [list [lindex $kit_tie_hi 0] [lindex $kit_tie_lo 0]]} {
      continue
    }
    lappend sram_inputs [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  }
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set report [file join $report_dir ${stage}_sram_hold_$corner.rpt]
  report_checks -path_delay min -corner $corner -to $sram_inputs -group_path_count 20 \
    -format full_clock_expanded -digits 3 > $report
  puts "hold $corner: worst [nanoseconds [sta::worst_slack_scene $scene min]] ns,\
    total negative [nanoseconds [sta::total_negative_slack_scene_cmd $scene min]] ns,\
    worst into [llength $sram_inputs] SRAM inputs [first_slack $report] ns"
}

# scan enable tree
proc buffer_tree {net} {
  set loads 0
  set buffers 0
  set fanout [expr {[llength [$net getITerms]] - ([net_driver $net] ne "")}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    set signals [llength [lsearch -all -regexp [lmap pin [$inst getITerms] {$pin getSigType}] {SIGNAL|CLOCK}]]
    if {$signals != 2 || $output eq "NULL" || [$output getNet] eq "NULL"} {
      incr loads
      continue
    }
    lassign [buffer_tree [$output getNet]] below_loads below_buffers below_fanout
    incr loads $below_loads
    incr buffers [expr {$below_buffers + 1}]
    set fanout [expr {max($fanout, $below_fanout)}]
  }
  return [list $loads $buffers $fanout]
}
lassign [buffer_tree [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]] loads buffers fanout
puts "scan enable: $buffers buffers to $loads pins, largest fanout $fanout"
