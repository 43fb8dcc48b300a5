# Functional ECO on release 1.0's routed block: the widened shadow flag.
#
# The patch (flow/lib/eco_patch.py) names the added registers and gates, the
# pins that move and the nets of the routed block that carry each reused
# function. Every cell of the block stays where it is: the new cells are
# placed into free sites beside their nets, each new flop hangs on a leaf of
# the loop gate's tree that has room for it, and joins one of the four
# shortest core chains. Only the nets that the ECO touches are routed again
# and repaired.
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_lib_dir stage.tcl]
source [file join $flow_lib_dir scan.tcl]
set started [clock seconds]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set start_db [setting_from_env ECO_START ""]
set start_spef [setting_from_env ECO_START_SPEF ""]
set start_guide [setting_from_env ECO_GUIDE ""]
set patch_tcl [setting_from_env ECO_PATCH ""]
foreach file [list $start_db $start_spef $start_guide $patch_tcl] {
  if {$file eq "" || ![file exists $file]} {
    error "eco: input '$file' is missing (ECO_START, ECO_START_SPEF, ECO_GUIDE, ECO_PATCH)"
  }
}
source $patch_tcl

# sinks a clock leaf may drive, and loads of any net (the kit's fanout limit)
set leaf_sinks 8
set max_fanout 8

read_db $start_db
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_trunk_layer-$max_signal_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

proc figures_line {figures} {
  return [format "setup %s ns, hold %s ns (slow) %s ns (fast)" [dict get $figures wns_ns] \
    [dict get $figures hold_slow_ns] [dict get $figures hold_fast_ns]]
}

# the start's own extracted wires
read_spef $start_spef
set before [stage_figures]
puts "eco start: [figures_line $before], cell area [dict get $before cell_area_um2] um2"

# --- netlist edits ---------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the block"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the block"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: cell $name is not in the libraries"
  }
  return $master
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  return [inst_center [$iterm getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Clock nets carry the tree's dont_touch, which holds for the edit alone.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# nets whose pins change, so that they are routed again
array set touched {}
proc touch {net} {
  set ::touched([$net getName]) 1
}

# Fill comes out, and the global router follows every edit from here on.
remove_fillers
read_guides $start_guide
global_route -start_incremental

# New cells stand on the first moved pin's cell until they are placed.
set provisional [inst_center [find_inst [lindex $eco_reconnect 0 0]]]

# Cells that drive nothing once the flag's pin moves.
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
  puts "eco remove $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# New cells, unplaced for now; registers become the kit's scan flop.
set new_insts {}
set new_nets {}
proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $name
  }
  touch $net
  return $net
}

# pins on reused nets are joined once the cells are placed
set reuse_pins {}
proc connect_patch_pin {inst pin net_name} {
  if {[dict exists $::eco_reuse $net_name]} {
    lappend ::reuse_pins [list $inst $pin $net_name]
    return
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  join_net $iterm [new_net $net_name]
}

set registers {}
foreach item $eco_registers {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [find_master $kit_scan_flop] $name]
  $inst setLocation {*}$provisional
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    connect_patch_pin $inst $pin $net
  }
  lappend new_insts $inst
  lappend registers $inst
}
foreach item $eco_gates {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setLocation {*}$provisional
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    connect_patch_pin $inst $pin $net
  }
  lappend new_insts $inst
}
foreach item $eco_reconnect {
  lassign $item name pin old new
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old} {
    error "eco: $name/$pin is not on $old"
  }
  touch $old_net
  leave_net $iterm
  if {[dict exists $eco_reuse $new]} {
    lappend reuse_pins [list [find_inst $name] $pin $new]
  } else {
    join_net $iterm [new_net $new]
  }
  puts "eco pin $name/$pin: $old -> $new"
}

# nets left with no pin go
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco net $name removed, it has no pin left"
    odb::dbNet_destroy $net
    unset touched($name)
  }
}

# --- placement ---------------------------------------------------------------

# Each new cell starts at the mean place of the cells that it connects to,
# reused nets at their pin nearest to it, and clock, reset and scan pins
# aside. New cells pull on each other, so the means are taken ten times.
set ideal_pins {CLK RESET_B SCD SCE}
proc neighbour_places {inst places} {
  upvar $places place
  set points {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in $::ideal_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[info exists place([$other_inst getName])]} {
        lappend points $place([$other_inst getName])
      } elseif {[$other_inst isPlaced]} {
        lappend points [inst_center $other_inst]
      }
    }
  }
  foreach item $::reuse_pins {
    lassign $item pin_inst pin net_name
    if {$pin_inst ne $inst || $pin in $::ideal_pins} {
      continue
    }
    set here [expr {[info exists place([$inst getName])] ? $place([$inst getName]) : ""}]
    set best ""
    foreach candidate [dict get $::eco_reuse $net_name] {
      foreach iterm [[find_net $candidate] getITerms] {
        set point [iterm_center $iterm]
        if {$best eq "" || ($here ne "" && [distance $point $here] < [distance $best $here])} {
          set best $point
        }
      }
    }
    if {$best ne ""} {
      lappend points $best
    }
  }
  return $points
}

array set place {}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    set points [neighbour_places $inst place]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set place([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Every cell of the start is locked, and the legalizer puts the new cells
# into the nearest free sites.
array set status_of {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set status_of([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![info exists place([$inst getName])]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign $place([$inst getName]) x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status_of($name)]} {
    $inst setPlacementStatus $status_of($name)
  }
}
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  puts [format "eco place %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# --- reused nets, clock leaves and reset -------------------------------------

# A clock leaf is a net of the gate's tree whose loads are all register clock
# pins; a flop goes to the nearest leaf with fewer than eight sinks.
proc is_leaf {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![is_scan_flop [[$iterm getInst] getMaster]]} {
      return 0
    }
    incr sinks
  }
  return [expr {$sinks > 0}]
}

proc nearest_candidate {inst pin net_name} {
  set here [inst_center $inst]
  set best ""
  set best_distance ""
  foreach candidate [dict get $::eco_reuse $net_name] {
    set net [find_net $candidate]
    if {$pin eq "CLK"} {
      if {![is_leaf $net] || [loads_of $net] >= $::leaf_sinks} {
        continue
      }
    } elseif {[loads_of $net] >= $::max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      set d [distance [iterm_center $iterm] $here]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "eco: no net of [dict get $::eco_reuse $net_name] has room for [$inst getName]/$pin"
  }
  return [list $best $best_distance]
}

array set clock_nets {}
foreach item $reuse_pins {
  lassign $item inst pin net_name
  lassign [nearest_candidate $inst $pin $net_name] net d
  join_net [$inst findITerm $pin] $net
  touch $net
  if {$pin eq "CLK"} {
    set clock_nets([$net getName]) 1
  }
  puts [format "eco join %s/%s to %s (%d loads, %.1f um away)" [$inst getName] $pin [$net getName] \
    [loads_of $net] [microns $d]]
}

# --- scan --------------------------------------------------------------------

# Chains are traced from their scan-in ports through the Q nets, across the
# buffers that repair put on them.
proc scan_loads {net} {
  set flops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {![is_scan_flop $master] && [llength [input_iterms $inst]] == 1} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc trace_chain {chain} {
  set members {}
  set net [port_net "$::scan_in_port\[$chain\]"]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      error "eco: scan chain $chain forks after [llength $members] flops"
    }
    set flop [lindex $next 0]
    if {[lsearch -exact $members $flop] >= 0} {
      error "eco: scan chain $chain loops at [$flop getName]"
    }
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $members
}

set core_chains {}
set chain 0
foreach clock $scan_chain_clocks {
  set members($chain) [trace_chain $chain]
  puts "eco scan chain $chain on $clock: [llength $members($chain)] flops"
  if {$clock eq [lindex $scan_chain_clocks 0]} {
    lappend core_chains $chain
  }
  incr chain
}

# the four shortest core chains; chains as long as the fourth compete on
# distance
set by_length [lsort -integer -index 1 [lmap chain $core_chains { list $chain [llength $members($chain)] }]]
set fourth [lindex $by_length [expr {[llength $registers] - 1}] 1]
set sure {}
set tied {}
foreach pair $by_length {
  lassign $pair chain length
  if {$length < $fourth} {
    lappend sure $chain
  } elseif {$length == $fourth} {
    lappend tied $chain
  }
}

# cost of a flop in a chain: the detour through it at its best place, before
# the member whose SCD it takes over
proc insertion {flop chain} {
  set here [inst_center $flop]
  set best ""
  set previous_point ""
  foreach member $::members($chain) {
    set point [inst_center $member]
    if {$previous_point ne ""} {
      set cost [expr {[distance $previous_point $here] + [distance $here $point] - [distance $previous_point $point]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $member]
      }
    }
    set previous_point $point
  }
  return $best
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set index [lsearch -exact $items $item]
    foreach rest [permutations [lreplace $items $index $index]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

proc choose {count items} {
  if {$count == 0} {
    return [list {}]
  }
  if {[llength $items] < $count} {
    return {}
  }
  set first [lindex $items 0]
  set result {}
  foreach rest [choose [expr {$count - 1}] [lrange $items 1 end]] {
    lappend result [concat [list $first] $rest]
  }
  return [concat $result [choose $count [lrange $items 1 end]]]
}

set best_plan ""
foreach extra [choose [expr {[llength $registers] - [llength $sure]}] $tied] {
  foreach order [permutations [concat $sure $extra]] {
    set cost 0
    set plan {}
    foreach flop $registers chain $order {
      lassign [insertion $flop $chain] step member
      set cost [expr {$cost + $step}]
      lappend plan [list $flop $chain $member]
    }
    if {$best_plan eq "" || $cost < [lindex $best_plan 0]} {
      set best_plan [list $cost $plan]
    }
  }
}

set enable_net_name [[port_net $scan_enable_port] getName]
foreach item [lindex $best_plan 1] {
  lassign $item flop chain member
  # the flop takes over the member's scan input and feeds the member
  set scd [$member findITerm SCD]
  set scan_net [$scd getNet]
  touch $scan_net
  leave_net $scd
  join_net [$flop findITerm SCD] $scan_net
  set q_net [[$flop findITerm Q] getNet]
  join_net $scd $q_net
  touch $q_net
  # scan enable from the nearest net that carries it to other flops
  set here [inst_center $flop]
  set enable ""
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]] || $inst eq $flop} {
      continue
    }
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq "NULL" || [loads_of $net] >= $max_fanout} {
      continue
    }
    set d [distance [inst_center $inst] $here]
    if {$enable eq "" || $d < [lindex $enable 1]} {
      set enable [list $net $d]
    }
  }
  if {$enable eq ""} {
    error "eco: no scan enable net has room for [$flop getName]"
  }
  join_net [$flop findITerm SCE] [lindex $enable 0]
  touch [lindex $enable 0]
  lappend chain_lengths($chain) 1
  puts [format "eco scan %s into chain %d before %s, scan enable from %s (%.1f um)" [$flop getName] $chain \
    [$member getName] [[lindex $enable 0] getName] [microns [lindex $enable 1]]]
}
foreach chain [lsort -integer [array names members]] {
  set length [llength [trace_chain $chain]]
  puts "eco scan chain $chain: $length flops (was [llength $members($chain)])"
}

global_connect

# --- routing and repair ------------------------------------------------------

# Everything but the touched nets and the new cells is left alone by repair.
proc hold_the_rest {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![info exists ::touched([$net getName])] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::new_insts $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
}

proc release_the_rest {} {
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
}

proc reroute_touched {} {
  foreach name [array names ::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

puts "eco: [llength $new_insts] cells added, [llength $eco_removed] removed, [array size touched] nets touched"
reroute_touched
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]

proc route_details {label} {
  set_thread_count $::router_threads
  detailed_route -output_drc [file join $::report_dir eco_${label}_drc.rpt] \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1
  set_thread_count $::threads
}
route_details route

proc extracted {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef [file join $::build_dir $name.spef]
  read_spef [file join $::build_dir $name.spef]
}

proc misses {} {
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

extracted eco_routed
set found [misses]
puts "eco: after routing [join [lmap {name count} $found { string cat $name=$count }] { }]"
# ECO_REPAIR=always runs the round even with nothing to repair, to try it
if {[tcl::mathop::+ {*}[dict values $found]] > 0 || [setting_from_env ECO_REPAIR ""] eq "always"} {
  # one repair round on the touched nets and new cells alone
  # the global routes of this session stand, so the start's guides are not read again
  hold_the_rest
  remove_fillers
  global_route -start_incremental
  set before_repair [llength [$block getInsts]]
  repair_design
  repair_setup_and_hold $setup_margin eco
  # repair's cells take the ECO's prefix, so that they read as its own
  set repaired 0
  foreach inst [$block getInsts] {
    if {![info exists status_of([$inst getName])] && [lsearch -exact $new_insts $inst] < 0} {
      $inst rename "eco1_repair_[incr repaired]"
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          touch [$iterm getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status_of($name)]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status_of($name)]} {
      $inst setPlacementStatus $status_of($name)
    }
  }
  reroute_touched
  global_route -end_incremental
  route_details repair
  release_the_rest
  extracted eco_repaired
  puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
}

# antennas on the rerouted nets
set antennas [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
puts "eco: $antennas antenna violations"

filler_placement $kit_fill_cells
global_connect
check_placement
set violations 0
detailed_route -check_only -output_drc [file join $report_dir eco_drc.rpt]
if {[file exists [file join $report_dir eco_drc.rpt]]} {
  set stream [open [file join $report_dir eco_drc.rpt]]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set wiring_faults [check_wiring]
save_stage 6_final
write_verilog -remove_cells $kit_fill_cells [file join $build_dir 6_final.v]
extracted 6_final

# --- figures -----------------------------------------------------------------

# every clock net that the ECO touched: sinks against the leaf limit, and
# slew and capacitance as read here; Liberty's limits are judged on every net
# of the block by the counts below
set clock_faults 0
foreach name [lsort [array names clock_nets]] {
  set net [find_net $name]
  set sinks [loads_of $net]
  set worst_slew 0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "input"} {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
  }
  set cap [get_property [get_nets $name] capacitance]
  if {$sinks > $leaf_sinks} {
    incr clock_faults
  }
  puts [format "eco clock net %s: %d sinks (limit %d), slew at the sinks %.3f ns, capacitance %.1f fF" \
    $name $sinks $leaf_sinks $worst_slew [expr {$cap * 1e3}]]
}
puts "eco electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout misses in the block"
set clock_faults [expr {$clock_faults + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# the flag's own paths: into each new register and into the moved pin
set flag_pins {}
foreach inst $registers {
  lappend flag_pins "[$inst getName]/D"
}
foreach item $eco_reconnect {
  lappend flag_pins "[lindex $item 0]/[lindex $item 1]"
}
set stream [open [file join $report_dir eco_flag_paths.rpt] w]
foreach name $flag_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "eco: pin $name is not in the timer"
  }
  foreach {kind corner} {max slow min slow min fast} {
    set path [lindex [sta::find_timing_paths -to $pin -path_delay $kind -corner $corner] 0]
    set slack [get_property $path slack]
    puts [format "eco flag path to %s: %s at %s, slack %.3f ns" $name [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack]
    puts $stream [format "%s %s %s %.3f" $name $kind $corner $slack]
  }
}
close $stream

set after [stage_figures]
set left [misses]
set loss [expr {[dict get $before wns_ns] - [dict get $after wns_ns]}]
set band [dict get $guard_bands eco]
set verdict [expr {$loss <= $band ? "PASS" : "MISS"}]
set seconds [expr {[clock seconds] - $started}]
puts "eco final: [figures_line $after], cell area [dict get $after cell_area_um2] um2"
puts "eco final: [join [lmap {name count} $left { string cat $name=$count }] { }], $violations router violations, $wiring_faults wiring faults, $antennas antenna violations, $clock_faults clock net misses"
puts [format "eco stage: setup loss %.3f ns against release 1.0's %.3f ns, band %.3f ns: %s" $loss [dict get $before wns_ns] $band $verdict]

# the stage's line in the same form as the flow's stage record
set stream [open [file join $report_dir stages.csv] w]
puts $stream "stage,wns_ns,tns_ns,hold_slow_ns,hold_fast_ns,overflow,drc,cell_area_um2,seconds,guard_band_ns,loss_ns,verdict"
puts $stream [join [list eco [dict get $after wns_ns] [dict get $after tns_ns] [dict get $after hold_slow_ns] \
  [dict get $after hold_fast_ns] "" $violations [dict get $after cell_area_um2] $seconds $band [format %.3f $loss] $verdict] ,]
close $stream
set stream [open [file join $report_dir eco_touched.txt] w]
puts $stream [join [lsort [array names touched]] \n]
close $stream
puts "eco: written in $seconds s"
if {$violations > 0 || $wiring_faults > 0 || $clock_faults > 0} {
  error "eco: $violations router violations, $wiring_faults wiring faults, $clock_faults clock net misses"
}
