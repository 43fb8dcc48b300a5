source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
set started [clock seconds]
set report_dir [file join $build_dir reports]

open_stage 5_route {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_trunk_layer-$max_signal_layer
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_cells
read_spef [file join $build_dir 5_route.spef]

# hold cells
# The cells that hold repair added, by the stages' records, may go or shrink.
# Delay cells that other repairs made stay on their nets and may only shrink,
# and cells that drive a dont_touch net, such as the clock network's balance
# cells, are left alone, as are dont_touch cells such as the spares.
set removed_file [file join $report_dir hold_cells_removed.txt]
file delete $removed_file
set added {}
foreach file [lsort [glob -nocomplain [file join $report_dir hold_cells_*.txt]]] {
  set stream [open $file]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
      dict set added $name 1
    }
  }
  close $stream
}
set buffers [kit_buffers]
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {(([dict exists $added [$inst getName]] && $master in $buffers) || $master in $kit_hold_cells)
      && ![[[$inst findITerm X] getNet] isDoNotTouch]} {
    lappend candidates $inst
  }
}

# Each cell, the path with the most slack first, takes the least delay that
# keeps every path through it at the ECO band at slow and fast, plus a guard
# for the new routes. A cell that hold repair added goes altogether where its
# path keeps the band with the smallest buffer in its place and room for what
# that buffer gives: 2.5 times its delay on its load at the fast corner, which
# covers the slow corner and the slew that its loads then see, and at least
# removal_delay. The ladder is the smallest buffer and then the kit's delay
# cells in the kit set-up's order, which for this kit runs from the shortest. A removed cell's arc is timed at zero from then on, so the
# cells in series with it see the loss.
set removal_delay 0.08
set recovery_guard 0.02
set ladder [concat [lindex $buffers 0] $kit_hold_cells]
set floor [expr {[apply_hold_bands eco] + $recovery_guard}]

proc output_slack {inst} {
  return [get_property [get_pins [$inst getName]/X] slack_min]
}

set ranked [lsort -real -decreasing -index 1 [lmap inst $candidates { list $inst [output_slack $inst] [[$inst getMaster] getName] }]]
set removed {}
set resized 0
set kept 0
foreach entry $ranked {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[output_slack $inst] < $floor} {
    incr kept
    continue
  }
  set choice $master
  set width [[$inst getMaster] getWidth]
  foreach size $ladder {
    if {$size eq $master} {
      break
    }
    if {[[[ord::get_db] findMaster $size] getWidth] > $width} {
      continue
    }
    replace_cell $name $size
    if {[output_slack $inst] >= $floor} {
      set choice $size
      break
    }
  }
  set own_delay [expr {[get_property [get_pins $name/X] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  if {$choice eq [lindex $ladder 0] && [dict exists $added $name] && ![llength [[[$inst findITerm X] getNet] getBTerms]]
      && [output_slack $inst] >= $floor + max($removal_delay, 2.5 * $own_delay)} {
    foreach scene {slow fast} {
      set_assigned_delay -cell -scene $scene -from $name/A -to $name/X 0.0
    }
    lappend removed $name
    continue
  }
  replace_cell $name $choice
  if {$choice ne $master} {
    incr resized
  } else {
    incr kept
  }
}
clear_hold_bands
puts "recovery: [llength $candidates] hold cells, [llength $removed] removed, $resized resized, $kept kept"

# the edits and their nets routed again
# Every net at a changed cell loses its wires, those of the removed cells
# included, and only those nets are routed again. The smaller cells keep
# their places, which stay legal, since a cell never takes a wider master.
set changed {}
foreach entry $ranked {
  set inst [lindex $entry 0]
  if {[lsearch -exact $removed [$inst getName]] < 0 && [[$inst getMaster] getName] ne [lindex $entry 2]} {
    lappend changed $inst
  }
}
set touched {}
foreach inst [concat [lmap name $removed { $block findInst $name }] $changed] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
remove_fillers
read_guides [file join $build_dir 5_1_grt.guide]
global_route -start_incremental
foreach name $removed {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file [file join $report_dir 5_recover_congestion.rpt]
write_guides [file join $build_dir 5_recover.guide]
set violations [route_in_detail [file join $report_dir 5_recover_drc.rpt]]
filler_placement $kit_fill_cells
global_connect
check_placement
puts "recovery: [llength $changed] cells resized, $rerouted nets routed again"

set stream [open $removed_file w]
puts -nonewline $stream [join [lmap name $removed { string cat $name \n }] ""]
close $stream

check_antennas -report_file [file join $report_dir 5_recover_antenna.rpt]
save_stage 5_recover

extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir 5_recover.spef]
read_spef [file join $build_dir 5_recover.spef]
set figures [stage_figures]
dict set figures drc $violations
dict set figures seconds [expr {[clock seconds] - $started}]
record_stage recovery $figures
