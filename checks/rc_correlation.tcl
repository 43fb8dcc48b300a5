source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $project_root flow kit readers.tcl]

set rules_dir [file join $kit_root libs.tech librelane openrcx]
set default_rules [file join $rules_dir IHP_rcx_patterns.rules]
if {![file exists $default_rules]} {
  set default_rules [file join [setting_from_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 IHP_rcx_patterns.rules]
}
set design_def [setting_from_env RC_DEF [file join $build_dir 5_route.def]]
set corner $kit_corner(slow)
set flow_rc [setting_from_env RC_FLOW_TCL $kit_rc_corner_tcl($corner)]
set rules [setting_from_env RC_RULES $default_rules]
set rc_dir [setting_from_env RC_DIR [file join $project_root build rc]]
set min_length [setting_from_env RC_MIN_LENGTH 100.0]
set main_share 0.8
set cap_tolerance 0.10
set path_count 200
set delay_tolerance 0.05
set started [clock seconds]
foreach file [list $design_def $flow_rc $rules $sdc_func \
    [file join $rules_dir ihp-sg13g2.nom.magic.rules] [file join $rules_dir ihp-sg13g2.max.magic.rules]] {
  if {![file exists $file]} {
    puts "rc correlation: FAILED ($file is missing)"
    exit 1
  }
}
file mkdir $rc_dir

# routed design at the slow corner
read_physical_views
foreach lib $kit_libs(slow) {
  read_liberty $lib
}
read_def $design_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# propagated clocks once a tree is built
set tree_buffers 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] eq "CLOCK" && $driver ne "" && [[[$driver getInst] getMaster] getName] in $kit_clock_cells} {
    incr tree_buffers
  }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc $sdc_func

# flow values
# The corner's file runs in an interpreter of its own that records each
# setting, so the values are the ones the flow applies.
set layer_r [dict create]
set layer_c [dict create]
set via_r [dict create]
proc record_rc {command args} {
  if {$command ne "set_layer_rc"} {
    return
  }
  set options [dict create {*}$args]
  if {[dict exists $options -layer]} {
    dict set ::layer_r [dict get $options -layer] [dict get $options -resistance]
    dict set ::layer_c [dict get $options -layer] [dict get $options -capacitance]
  } elseif {[dict exists $options -via]} {
    dict set ::via_r [dict get $options -via] [dict get $options -resistance]
  }
}
set reader [interp create]
foreach command {set_layer_rc set_wire_rc} {
  $reader alias $command record_rc $command
}
$reader eval [list source $flow_rc]
interp delete $reader
if {[dict size $layer_c] == 0} {
  puts "rc correlation: FAILED (no set_layer_rc in $flow_rc)"
  exit 1
}
set ohms [sta::resistance_ui_sta 1.0]
set picofarads [expr {[sta::capacitance_ui_sta 1.0] / 1e-12}]

# openrcx
# The kit's reference rules are nominal. Their capacitance is raised to max RC
# by the mean spread of the kit's max and nom rule sets over the signal
# layers, the spread that the flow's own slow values carry.
set nominal [kit::rules_capacitance [file join $rules_dir ihp-sg13g2.nom.magic.rules]]
set maximal [kit::rules_capacitance [file join $rules_dir ihp-sg13g2.max.magic.rules]]
set low [[$tech findLayer $min_signal_layer] getRoutingLevel]
set high [[$tech findLayer $max_signal_layer] getRoutingLevel]
set spread 0.0
for {set level $low} {$level <= $high} {incr level} {
  set spread [expr {$spread + [dict get $maximal $level] / [dict get $nominal $level] / ($high - $low + 1)}]
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor $spread -gndc_factor $spread
set rcx_spef [file join $rc_dir ${top}_openrcx.spef]
write_spef $rcx_spef

# flow rc on the routed wires
# Extraction has ordered every wire into a tree with its pins, so the decoder
# gives both sides the same branches. A segment is a pi section of its
# layer's values and a via one resistor of its cut layer, as in the flow's
# estimate from global routes.
proc spef_name {name} {
  regsub -all {\\(.)|([^A-Za-z0-9_\[\]])} $name {\\\1\2} escaped
  return $escaped
}

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return ""
}

set flow_spef [file join $rc_dir ${top}_flow.spef]
set stream [open $flow_spef.new w]
puts $stream "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$top\"\n*DATE \"[clock format [clock seconds]]\""
puts $stream "*VENDOR \"none\"\n*PROGRAM \"rc_correlation.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"PIN_CAP NONE\""
puts $stream "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set decoder [odb::dbWireDecoder]
set directions {INPUT I OUTPUT O INOUT B FEEDTHRU B}
set unset_layers {}
set loose_pins 0
set nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [spef_name [$net getName]]
  set node_cap {}
  set resistors {}
  set pins [dict create]
  set node_at [dict create]
  set lengths [dict create]
  set current -1
  set fresh 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set fresh 1
      } \
      $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set current [dict get $node_at [$decoder getJunctionValue]]
        lassign [lindex $node_cap $current] x y
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] to_x to_y
        if {$fresh} {
          set current [llength $node_cap]
          lappend node_cap [list $to_x $to_y 0.0]
          set fresh 0
        } elseif {$to_x != $x || $to_y != $y} {
          set length [expr {double(abs($to_x - $x) + abs($to_y - $y)) / $dbu}]
          dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
          set half 0.0
          set resistance 0.0
          if {[dict exists $layer_c $layer]} {
            set half [expr {0.5 * [dict get $layer_c $layer] * $length * $picofarads}]
            set resistance [expr {[dict get $layer_r $layer] * $length * $ohms}]
          } elseif {$layer ni $unset_layers} {
            lappend unset_layers $layer
          }
          lset node_cap $current 2 [expr {[lindex $node_cap $current 2] + $half}]
          lappend resistors [list $current [llength $node_cap] $resistance]
          set current [llength $node_cap]
          lappend node_cap [list $to_x $to_y $half]
        }
        set x $to_x
        set y $to_y
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set cut [cut_layer $via]
        set resistance [expr {[dict exists $via_r $cut] ? [dict get $via_r $cut] * $ohms : 0.0}]
        set layer [[$decoder getLayer] getName]
        lappend resistors [list $current [llength $node_cap] $resistance]
        set current [llength $node_cap]
        lappend node_cap [list $x $y 0.0]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set pin_name [spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
        if {![dict exists $pins $pin_name]} {
          dict set pins $pin_name [list *I [dict get $directions [$iterm getIoType]]]
        }
        dict lappend pins $pin_name $current
      } \
      $odb::dbWireDecoder_BTERM {
        set bterm [$decoder getBTerm]
        if {![dict exists $pins [$bterm getName]]} {
          dict set pins [$bterm getName] [list *P [dict get $directions [$bterm getIoType]]]
        }
        dict lappend pins [$bterm getName] $current
      }
    dict set node_at [$decoder getJunctionId] $current
  }
  if {[llength $node_cap] == 0} {
    continue
  }
  incr loose_pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [dict size $pins]}]

  # a pin names the first node it sits on, and joins any other by a short
  set node_name [lrepeat [llength $node_cap] ""]
  set shorts {}
  set connections {}
  dict for {pin_name entry} $pins {
    lassign $entry kind direction
    lappend connections "$kind $pin_name $direction"
    foreach node [lrange $entry 2 end] {
      if {[lindex $node_name $node] eq ""} {
        lset node_name $node $pin_name
      } elseif {[lindex $node_name $node] ne $pin_name} {
        lappend shorts [list [lindex $node_name $node] $pin_name]
      }
    }
  }
  set total 0.0
  set labels {}
  set cap_lines {}
  foreach entry $node_cap node_label $node_name {
    if {$node_label eq ""} {
      set node_label $name:[llength $labels]
    }
    lappend labels $node_label
    lappend cap_lines "[llength $labels] $node_label [format %.6g [lindex $entry 2]]"
    set total [expr {$total + [lindex $entry 2]}]
  }
  set res_lines {}
  foreach resistor $resistors {
    lassign $resistor from to resistance
    lappend res_lines "[expr {[llength $res_lines] + 1}] [lindex $labels $from] [lindex $labels $to] [format %.6g $resistance]"
  }
  foreach short $shorts {
    lappend res_lines "[expr {[llength $res_lines] + 1}] [join $short] 0.001"
  }
  puts $stream "*D_NET $name [format %.6g $total]\n*CONN\n[join $connections \n]"
  puts $stream "*CAP\n[join $cap_lines \n]\n*RES\n[join $res_lines \n]\n*END\n"

  set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if {$length > $min_length && [$net getSigType] ni {CLOCK ANALOG}} {
    set main_layer ""
    set main_length 0.0
    dict for {layer layer_length} $lengths {
      if {$layer_length > $main_length} {
        set main_layer $layer
        set main_length $layer_length
      }
    }
    lappend nets [list [$net getName] $main_layer [expr {$main_length / $length}] $length]
  }
}
close $stream
file rename -force $flow_spef.new $flow_spef
puts "flow parasitics: [llength $nets] signal nets over $min_length um, $loose_pins pins off the wires"
if {[llength $unset_layers] > 0} {
  puts "flow parasitics: no flow values for [join $unset_layers {, }], taken as zero"
}

proc wire_capacitances {nets} {
  set caps [dict create]
  foreach entry $nets {
    set net [sta::find_net [lindex $entry 0]]
    dict set caps [lindex $entry 0] [expr {[$net wire_capacitance [sta::cmd_scene] max] / 1e-12}]
  }
  return $caps
}

# worst paths with openrcx
read_spef $rcx_spef
report_parasitic_annotation
set rcx_cap [wire_capacitances $nets]
set paths {}
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] 0 [expr {$path_count - 1}]] {
  set start ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {$start ne "" && ![sta::is_clock $pin]} {
      break
    }
    set start $pin
  }
  lappend paths [list $start [$path_end pin] [$path_end data_arrival_time] [$path_end slack]]
}

# the same paths with the flow's parasitics
read_spef $flow_spef
report_parasitic_annotation
set flow_cap [wire_capacitances $nets]
set timed {}
set beyond 0
foreach path $paths {
  lassign $path start end rcx_arrival rcx_slack
  set again [lindex [find_timing_paths -from $start -to $end -path_delay max] 0]
  if {$again eq ""} {
    set difference Inf
    lappend timed [list $difference "" $rcx_arrival "" $rcx_slack [get_full_name $end]]
  } else {
    set difference [expr {abs([$again data_arrival_time] / $rcx_arrival - 1)}]
    lappend timed [list $difference [$again data_arrival_time] $rcx_arrival [$again slack] $rcx_slack [get_full_name $end]]
  }
  incr beyond [expr {$difference > $delay_tolerance}]
}

# capacitance by layer
# A net counts for the layer that carries at least 80% of its length. Its
# whole wire capacitance is compared, because the SPEF gives no layers.
proc percentile {sorted fraction} {
  set rank [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $rank]
}

proc ratio_spread {ratios} {
  set sorted [lsort -real $ratios]
  return [lmap fraction {0.05 0.5 0.95} { format %.3f [percentile $sorted $fraction] }]
}

set signal_layers {}
for {set level $low} {$level <= $high} {incr level} {
  lappend signal_layers [[$tech findRoutingLayer $level] getName]
}
set faults {}
set layers [dict create]
set ratios [dict create]
set all_ratios {}
set all_flow 0.0
set all_rcx 0.0
set table [open [file join $rc_dir ${top}_nets.csv] w]
puts $table "net,length_um,main_layer,share,flow_pf,openrcx_pf"
foreach entry $nets {
  lassign $entry net_name layer share length
  set flow [dict get $flow_cap $net_name]
  set rcx [dict get $rcx_cap $net_name]
  puts $table [format "%s,%.1f,%s,%.3f,%.6g,%.6g" $net_name $length $layer $share $flow $rcx]
  set ratio [expr {$rcx > 0 ? $flow / $rcx : "Inf"}]
  lappend all_ratios $ratio
  set all_flow [expr {$all_flow + $flow}]
  set all_rcx [expr {$all_rcx + $rcx}]
  if {$share < $main_share} {
    continue
  }
  dict lappend ratios $layer $ratio
  lassign [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : {0 0.0 0.0 0}}] count flow_sum rcx_sum close
  dict set layers $layer [list [incr count] [expr {$flow_sum + $flow}] [expr {$rcx_sum + $rcx}] \
    [expr {$close + (abs($ratio - 1) <= $cap_tolerance)}]]
}
close $table

puts ""
puts "design $design_def, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts "flow values [file tail $flow_rc], openrcx [file tail $rules] with capacitance x[format %.3f $spread]"
puts "[llength $nets] signal nets over [format %.0f $min_length] um, [tcl::mathop::+ 0 {*}[lmap {layer entry} $layers { lindex $entry 0 }]]\
  of them with [expr {round(100 * $main_share)}]% of their length on one layer; per-net ratio at 5%, 50% and 95%"
puts [format "%-8s %6s %10s %11s %7s %10s %7s %7s %7s" layer nets flow_pf openrcx_pf ratio within_10% p5 median p95]
foreach layer [lsort -unique [concat $signal_layers [dict keys $layers]]] {
  if {![dict exists $layers $layer]} {
    puts [format "%-8s %6d %10s %11s %7s %10s %7s %7s %7s" $layer 0 - - - - - - -]
    lappend faults [format "%s has no net over %.0f um to judge" $layer $min_length]
    continue
  }
  lassign [dict get $layers $layer] count flow_sum rcx_sum close
  set ratio [expr {$rcx_sum > 0 ? $flow_sum / $rcx_sum : 0.0}]
  puts [format "%-8s %6d %10.3f %11.3f %7.3f %9.0f%% %7s %7s %7s" $layer $count $flow_sum $rcx_sum $ratio \
    [expr {100.0 * $close / $count}] {*}[ratio_spread [dict get $ratios $layer]]]
  if {abs($ratio - 1) > $cap_tolerance} {
    lappend faults [format "%s capacitance ratio %.3f" $layer $ratio]
  }
}
if {[llength $nets] > 0} {
  puts [format "%-8s %6d %10.3f %11.3f %7.3f %10s %7s %7s %7s" all [llength $nets] $all_flow $all_rcx \
    [expr {$all_rcx > 0 ? $all_flow / $all_rcx : 0.0}] "" {*}[ratio_spread $all_ratios]]
}

set percent [expr {round(100 * $delay_tolerance)}]
puts ""
puts "[llength $timed] worst setup paths, $beyond with data arrival more than $percent% apart"
puts [format "%8s %9s %11s %10s %12s  %s" differs flow_ns openrcx_ns flow_slack openrcx_slack endpoint]
foreach path [lrange [lsort -real -decreasing -index 0 $timed] 0 9] {
  lassign $path difference flow_arrival rcx_arrival flow_slack rcx_slack end
  if {$flow_arrival eq ""} {
    puts [format "%8s %9s %11.3f %10s %12.3f  %s" lost - [expr {$rcx_arrival * 1e9}] - [expr {$rcx_slack * 1e9}] $end]
  } else {
    puts [format "%7.1f%% %9.3f %11.3f %10.3f %12.3f  %s" [expr {100 * $difference}] [expr {$flow_arrival * 1e9}] \
      [expr {$rcx_arrival * 1e9}] [expr {$flow_slack * 1e9}] [expr {$rcx_slack * 1e9}] $end]
  }
}
if {[llength $timed] == 0} {
  lappend faults "no setup path"
} elseif {$beyond > 0} {
  lappend faults "$beyond of [llength $timed] paths beyond $percent%"
}

puts ""
puts "rc correlation took [expr {[clock seconds] - $started}] s"
if {[llength $faults] > 0} {
  puts "rc correlation: FAILED ([join $faults {; }])"
  exit 1
}
puts "rc correlation: passed"
