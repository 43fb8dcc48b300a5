# sourced by place_targets.tcl, whose block, keep-outs and procs it uses

set spare_pattern {^spare_(west|solve|integrator|stage[0-9]|column|egress)_([0-9]{2})_([a-z0-9]+)_([0-9])$}
set spare_mix {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  mux2_0 sg13g2_mux2_1 mux2_1 sg13g2_mux2_1
  xor2_0 sg13g2_xor2_1 a21oi_0 sg13g2_a21oi_1 o21ai_0 sg13g2_o21ai_1
  and2_0 sg13g2_and2_1 or2_0 sg13g2_or2_1 buf4_0 sg13g2_buf_4
  dly_0 sg13g2_dlygate4sd3_1 dly_1 sg13g2_dlygate4sd3_1
  tiehi_0 sg13g2_tiehi
  tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo tielo_3 sg13g2_tielo
}
set spare_areas {west solve integrator column egress}
for {set stage 0} {$stage < $relax_stages} {incr stage} {
  lappend spare_areas stage$stage
}
set spare_group_size 25
set reach_limit [setting_from_env SPARE_REACH_LIMIT 250.0]
if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
  fault "reach limit $reach_limit is no length in um"
  set reach_limit 250.0
}
set reach_pitch 5.0
set tie_pin_limit 8
set tie_count_limit 1200
set tie_masters [list [lindex $kit_tie_hi 0] [lindex $kit_tie_lo 0]]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# the instance that drives a pin's net, or NULL
proc pin_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "NULL"
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return "NULL"
}

# loads of a net: input pins and ports
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# spare cells by group
array set group_cells {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $spare_pattern $name -> area number kind index]} {
    lappend group_cells(${area}_$number) [list ${kind}_$index $inst]
    set spare_cell($name) 1
  } elseif {[string match spare_* $name]} {
    lappend strays $name
  }
}
if {[llength $strays]} {
  fault "[llength $strays] cells are named spare_* off the group pattern: [join [lrange [lsort $strays] 0 4] {, }]"
}

# used spares
# A listed cell is not held to the spare rules, so it may still be in its
# spare state, and a plan is checked on the layout before the edit.
set used_file [setting_from_env SPARES_USED ""]
array set used_function {}
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    fault "used spare list $used_file is missing"
  } else {
    set stream [open $used_file]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    if {[lindex $lines 0] ne "cell\tfunction"} {
      fault "used spare list $used_file does not begin with the header cell<TAB>function"
    }
    set line_number 1
    foreach line [lrange $lines 1 end] {
      incr line_number
      set fields [split $line \t]
      lassign $fields name function
      if {[llength $fields] != 2 || $name eq "" || [string trim $function] eq ""} {
        fault "used spare list line $line_number is not a cell and its function: $line"
      } elseif {[info exists used_function($name)]} {
        fault "used spare $name is listed twice"
      } else {
        set used_function($name) $function
      }
    }
  }
}
foreach name [lsort [array names used_function]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "used spare $name is not in the layout"
  } elseif {![regexp $spare_pattern $name -> area number kind index]} {
    fault "used spare $name is no spare cell"
  } elseif {![dict exists $spare_mix ${kind}_$index]} {
    fault "used spare $name is of no kind of the spare mix"
  } elseif {[[$inst getMaster] getName] ne [dict get $spare_mix ${kind}_$index]} {
    fault "used spare $name is [[$inst getMaster] getName], not [dict get $spare_mix ${kind}_$index]"
  }
}

# groups by area
set group_count [array size group_cells]
if {$group_count == 0} {
  fault "no spare groups"
}
set area_summary {}
foreach area $spare_areas {
  set numbers {}
  foreach group [array names group_cells ${area}_*] {
    lappend numbers [scan [string range $group end-1 end] %d]
  }
  if {![llength $numbers]} {
    if {$group_count} {
      fault "no spare group in area $area"
    }
    continue
  }
  set numbers [lsort -integer $numbers]
  set missing {}
  for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
    if {$number ni $numbers} {
      lappend missing [format %02d $number]
    }
  }
  if {[llength $missing]} {
    fault "spare groups of $area: [join $missing {, }] missing among 00 to [format %02d [lindex $numbers end]]"
  }
  lappend area_summary "$area [llength $numbers]"
}

# macro obstacles, halos and capture bands
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set capture_boxes {}
foreach region [$block getRegions] {
  if {[string match capture_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend capture_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $capture_boxes]} {
  fault "no capture_* regions in the layout"
}

# every group
set has_dont_touch [expr {$placed_db ne ""}]
set complete_groups 0
set used_groups 0
set group_centres {}
set spare_flops {}
set flop_clocks {}
array set free_cells {}
array set used_state {}
set mix_size [expr {[llength $spare_mix] / 2}]
foreach group [lsort [array names group_cells]] {
  regexp {^(.+)_[0-9]{2}$} $group -> area
  set problems {}
  array unset cell_of
  set extras {}
  set wrong {}
  foreach pair $group_cells($group) {
    lassign $pair kind inst
    if {![dict exists $spare_mix $kind] || [info exists cell_of($kind)]} {
      lappend extras $kind
      continue
    }
    set cell_of($kind) $inst
    if {[[$inst getMaster] getName] ne [dict get $spare_mix $kind]} {
      lappend wrong "$kind is [[$inst getMaster] getName]"
    }
  }
  set missing {}
  foreach kind [dict keys $spare_mix] {
    if {![info exists cell_of($kind)]} {
      lappend missing $kind
    }
  }
  set count [llength $group_cells($group)]
  if {[llength $missing]} {
    lappend problems "$count of $mix_size cells, [join $missing { }] missing"
  }
  if {[llength $extras]} {
    lappend problems "extra [join $extras { }]"
  }
  lappend problems {*}$wrong
  set complete [expr {![llength $problems]}]

  # ties of the group
  set ties {}
  set tielos {}
  foreach kind [array names cell_of tie*] {
    lappend ties $cell_of($kind)
    if {[string match tielo_* $kind]} {
      lappend tielos $cell_of($kind)
    }
  }
  set tiehi [expr {[info exists cell_of(tiehi_0)] ? $cell_of(tiehi_0) : "NULL"}]

  # gates: inputs on own ties, outputs open
  array unset wiring
  foreach kind [lsort [array names cell_of]] {
    set inst $cell_of($kind)
    if {[string match flop_* $kind]} {
      continue
    }
    if {$has_dont_touch && ![info exists used_function([$inst getName])] && ![$inst isDoNotTouch]} {
      lappend problems "$kind not dont_touch"
    }
    if {[string match tie* $kind]} {
      continue
    }
    set wiring($kind) {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [pin_driver $inst $pin] ni $ties} {
        lappend wiring($kind) "$kind/$pin not on a tie of the group"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        lappend wiring($kind) "$kind/$pin drives [$net getName]"
      }
    }
  }

  # flops
  array unset flop_port
  foreach kind {flop_0 flop_1} {
    if {![info exists cell_of($kind)]} {
      continue
    }
    set inst $cell_of($kind)
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {$has_dont_touch && [$inst isDoNotTouch]} {
      lappend problems "$kind dont_touch"
    }
    set wiring($kind) {}
    if {[pin_driver $inst D] ni $tielos} {
      lappend wiring($kind) "$kind/D not on a tielo of the group"
    }
    if {$tiehi eq "NULL" || [pin_driver $inst RESET_B] ne $tiehi} {
      lappend wiring($kind) "$kind/RESET_B not on the group's tiehi"
    }
    if {[lindex [traced_port [$inst findITerm SCE]] 0] ne $scan_enable_port} {
      lappend wiring($kind) "$kind/SCE not on $scan_enable_port"
    }
    lassign [traced_port [$inst findITerm CLK]] port gates
    set flop_port($kind) $port
    if {[llength $gates]} {
      lappend wiring($kind) "$kind/CLK behind clock gate [lindex $gates 0]"
    } elseif {$port ni {core_clk reg_clk}} {
      lappend wiring($kind) "$kind/CLK reaches no clock port"
    } elseif {$kind eq "flop_0" && $port ne "core_clk"} {
      lappend wiring($kind) "flop_0 on $port, not core_clk"
    }
    if {[info exists used_function([$inst getName])] || [llength $wiring($kind)]} {
      continue
    }
    if {$kind eq "flop_1" && $area in $spare_register_areas && $port ne "reg_clk"} {
      lappend problems "flop_1 on $port, not reg_clk"
    }
    set box [$inst getBBox]
    lappend spare_flops [list $port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$kind eq "flop_1"} {
      dict incr flop_clocks $port
    }
  }

  # listed cells leave the spare rules, unlisted ones are held to them
  set used_kinds {}
  set unlisted {}
  foreach kind [lsort [array names wiring]] {
    set inst $cell_of($kind)
    set name [$inst getName]
    if {[info exists used_function($name)]} {
      lappend used_kinds $kind
      set used_state($name) [expr {[llength $wiring($kind)] ? "rewired" : "in the spare state"}]
      if {[info exists flop_port($kind)]} {
        append used_state($name) ", on [expr {$flop_port($kind) eq "" ? "no clock port" : $flop_port($kind)}]"
      }
    } elseif {[llength $wiring($kind)]} {
      lappend problems {*}$wiring($kind)
      lappend unlisted "$name ([join $wiring($kind) {, }])"
    } elseif {![string match flop_* $kind]} {
      set box [$inst getBBox]
      lappend free_cells([regsub {_[0-9]$} $kind ""]) \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach kind [array names cell_of tie*] {
    if {[info exists used_function([$cell_of($kind) getName])]} {
      lappend used_kinds $kind
      set used_state([$cell_of($kind) getName]) "tie cell"
    }
  }

  # extent and keep-outs
  set x0 ""
  foreach pair $group_cells($group) {
    set box [[lindex $pair 1] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    foreach keepout $keepouts {
      if {[overlaps $box {*}[lrange $keepout 1 end]]} {
        lappend problems "[lindex $pair 0] in the halo of [lindex $keepout 0]"
      }
    }
    foreach capture $capture_boxes {
      if {[overlaps $box {*}[lrange $capture 1 end]]} {
        lappend problems "[lindex $pair 0] in [lindex $capture 0]"
      }
    }
  }
  set width [um [expr {$x1 - $x0}]]
  set height [um [expr {$y1 - $y0}]]
  if {$width > $spare_group_size || $height > $spare_group_size} {
    lappend problems "more than $spare_group_size um across"
  }

  set place [format "%.1f x %.1f um at (%.1f, %.1f)-(%.1f, %.1f)" \
    $width $height [um $x0] [um $y0] [um $x1] [um $y1]]
  set used_text ""
  if {[llength $used_kinds]} {
    set used_text ", incomplete, used: [join [lsort $used_kinds] {, }]"
    if {$complete} {
      incr used_groups
    }
  } elseif {$complete} {
    incr complete_groups
    lappend group_centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  if {[llength $problems]} {
    set shown [lrange $problems 0 3]
    if {[llength $problems] > 4} {
      lappend shown "[expr {[llength $problems] - 4}] more"
    }
    fault "spare group $group: [join $shown {, }], $place$used_text"
  } else {
    pass "spare group $group: $count cells in $place$used_text"
  }
  foreach cell $unlisted {
    fault "used spare missing from the list: $cell"
  }
}
if {$group_count} {
  set reg_flops [expr {[dict exists $flop_clocks reg_clk] ? [dict get $flop_clocks reg_clk] : 0}]
  set message "spare groups: $complete_groups of $group_count complete"
  if {$used_groups} {
    append message ", $used_groups with used cells"
  }
  append message " ([join $area_summary {, }]), flop_1 on reg_clk in $reg_flops"
  if {$complete_groups + $used_groups == $group_count} {
    pass $message
  } else {
    fault $message
  }
}
if {!$has_dont_touch} {
  puts "skip dont_touch of the spare cells: a DEF does not carry it, and PLACE_DB gives the database that does"
}

# used spares by name
set rewired 0
foreach name [lsort [array names used_state]] {
  if {[string match rewired* $used_state($name)]} {
    incr rewired
  }
  set inst [$block findInst $name]
  pass "used spare $name ([[$inst getMaster] getName], $used_state($name)): $used_function($name)"
}
if {$used_file eq ""} {
  pass "used spares: none, no list given"
} else {
  pass "used spares: [array size used_state] listed in $used_file, $rewired rewired and\
    [expr {[array size used_state] - $rewired}] in the spare state"
}

# reach
# Paths are walked on a grid over the core with the macros as obstacles. A
# target's distance is the straight Manhattan distance to the source that the
# walk reached it from, plus the walk's detour round the macros, so the grid
# shows only in the detours.
set pitch [expr {round($reach_pitch * $dbu)}]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set blocked [lrepeat [expr {$columns * $grid_rows}] 0]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set i0 [expr {max(0, int(ceil(double($x0 - $grid_x0) / $pitch - 0.5)))}]
  set i1 [expr {min($columns - 1, int(floor(double($x1 - $grid_x0) / $pitch - 0.5)))}]
  set j0 [expr {max(0, int(ceil(double($y0 - $grid_y0) / $pitch - 0.5)))}]
  set j1 [expr {min($grid_rows - 1, int(floor(double($y1 - $grid_y0) / $pitch - 0.5)))}]
  for {set j $j0} {$j <= $j1} {incr j} {
    for {set i $i0} {$i <= $i1} {incr i} {
      lset blocked [expr {$j * $columns + $i}] 1
    }
  }
}

proc grid_point {x y} {
  set i [expr {min($::columns - 1, max(0, int(double($x - $::grid_x0) / $::pitch)))}]
  set j [expr {min($::grid_rows - 1, max(0, int(double($y - $::grid_y0) / $::pitch)))}]
  return [expr {$j * $::columns + $i}]
}

# steps from the nearest source to every grid point, -1 where none leads,
# and the index of that source
proc step_map {sources} {
  set columns $::columns
  set last [expr {$columns * $::grid_rows}]
  set blocked $::blocked
  set steps [lrepeat $last -1]
  set owners [lrepeat $last -1]
  set queue {}
  set index 0
  foreach source $sources {
    set point [grid_point {*}$source]
    if {[lindex $steps $point] < 0} {
      lset steps $point 0
      lset owners $point $index
      lappend queue $point
    }
    incr index
  }
  set head 0
  while {$head < [llength $queue]} {
    set point [lindex $queue $head]
    incr head
    set next [expr {[lindex $steps $point] + 1}]
    set owner [lindex $owners $point]
    set i [expr {$point % $columns}]
    set neighbours {}
    if {$i > 0} {
      lappend neighbours [expr {$point - 1}]
    }
    if {$i < $columns - 1} {
      lappend neighbours [expr {$point + 1}]
    }
    if {$point >= $columns} {
      lappend neighbours [expr {$point - $columns}]
    }
    if {$point + $columns < $last} {
      lappend neighbours [expr {$point + $columns}]
    }
    foreach neighbour $neighbours {
      if {[lindex $steps $neighbour] < 0 && ![lindex $blocked $neighbour]} {
        lset steps $neighbour $next
        lset owners $neighbour $owner
        lappend queue $neighbour
      }
    }
  }
  return [list $steps $owners]
}

# worst distance in um, its place and the count beyond the limit, over targets
proc reach {sources targets} {
  lassign [step_map $sources] steps owners
  set columns $::columns
  set worst 0.0
  set worst_target ""
  set beyond 0
  foreach target $targets {
    lassign $target x y
    set point [grid_point $x $y]
    set step [lindex $steps $point]
    if {$step < 0} {
      set distance Inf
    } else {
      set source [lindex $sources [lindex $owners $point]]
      set origin [grid_point {*}$source]
      set straight_steps [expr {abs($point % $columns - $origin % $columns) + abs($point / $columns - $origin / $columns)}]
      set detour [expr {($step - $straight_steps) * $::pitch}]
      set distance [expr {(abs($x - [lindex $source 0]) + abs($y - [lindex $source 1]) + $detour) / double($::dbu)}]
    }
    if {$worst_target eq "" || $distance > $worst} {
      set worst $distance
      set worst_target $target
    }
    if {$distance > $::reach_limit} {
      incr beyond
    }
  }
  return [list $worst $worst_target $beyond]
}

# A held reach passes or fails on the limit, a remaining one is only reported.
proc report_reach {what targets target_noun sources source_noun {held 1}} {
  if {![llength $targets]} {
    fault "reach of $what: no $target_noun to reach"
    return
  }
  if {![llength $sources]} {
    if {$held} {
      fault "reach of $what: [llength $targets] $target_noun and no $source_noun"
    } else {
      puts "info remaining reach of $what: [llength $targets] $target_noun and no $source_noun left"
    }
    return
  }
  lassign [reach $sources $targets] worst target beyond
  set place [format "(%.1f, %.1f)" [um [lindex $target 0]] [um [lindex $target 1]]]
  set worst_text [expr {$worst eq "Inf" ? "none reaches $place" : [format "worst %.1f um at %s" $worst $place]}]
  set message [format "reach of %s: %d %s, %s, %d beyond %g um of the nearest of %d %s (%g um grid)" \
    $what [llength $targets] $target_noun $worst_text $beyond $::reach_limit [llength $sources] $source_noun $::reach_pitch]
  if {!$held} {
    puts "info remaining $message"
  } elseif {$beyond} {
    fault $message
  } else {
    pass $message
  }
}

# row sites
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [$box dx]
  set samples [expr {max(1, int(ceil(double($length) / $pitch)))}]
  for {set k 0} {$k <= $samples} {incr k} {
    lappend sites [list [expr {[$box xMin] + $length * $k / $samples}] $y]
  }
}
report_reach "row sites" $sites points $group_centres "complete spare groups"

# registers by clock
set clock_sources [dict create core_clk {} reg_clk {}]
foreach flop $spare_flops {
  dict lappend clock_sources [lindex $flop 0] [lrange $flop 1 2]
}
set clock_targets [dict create core_clk {} reg_clk {}]
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master findMTerm SCD] eq "NULL" || ([info exists spare_cell($name)] && ![info exists used_state($name)])} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {[dict exists $clock_targets $clock]} {
    set box [$inst getBBox]
    dict lappend clock_targets $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  fault "[llength $unclocked] registers reach neither clock port and are not measured: [join [lrange $unclocked 0 2] {, }]"
}
foreach clock {core_clk reg_clk} {
  report_reach "$clock registers" [dict get $clock_targets $clock] registers [dict get $clock_sources $clock] "$clock spare flops"
}

# remaining reach of each kind
# Every unused cell counts, in complete groups or not, so these figures show
# what an ECO still finds near a site once some cells are used.
set gate_kinds {}
foreach kind [dict keys $spare_mix] {
  if {![string match tie* $kind] && ![string match flop_* $kind]} {
    lappend gate_kinds [regsub {_[0-9]$} $kind ""]
  }
}
foreach kind [lsort -unique $gate_kinds] {
  set sources [expr {[info exists free_cells($kind)] ? $free_cells($kind) : {}}]
  report_reach $kind $sites "row sites" $sources "unused $kind cells" 0
}
foreach clock {core_clk reg_clk} {
  report_reach "$clock spare flops" [dict get $clock_targets $clock] registers [dict get $clock_sources $clock] \
    "unused $clock spare flops" 0
}

# tie cells
set outside_ties 0
set largest_net ""
set largest_loads -1
set crowded_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} {
    continue
  }
  if {![info exists spare_cell([$inst getName])]} {
    incr outside_ties
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [net_loads [$iterm getNet]]
      if {$loads > $largest_loads || ($loads == $largest_loads && [string compare [[$iterm getNet] getName] $largest_net] < 0)} {
        set largest_loads $loads
        set largest_net [[$iterm getNet] getName]
      }
      if {$loads > $tie_pin_limit} {
        lappend crowded_ties "[[$iterm getNet] getName] ($loads)"
      }
    }
  }
}
set message "tie cells outside spare groups: $outside_ties (at most $tie_count_limit)"
if {$outside_ties > $tie_count_limit} {
  fault $message
} else {
  pass $message
}
if {[llength $crowded_ties]} {
  fault "[llength $crowded_ties] tie nets drive more than $tie_pin_limit pins: [join [lrange $crowded_ties 0 4] {, }]"
} elseif {$largest_loads < 0} {
  fault "no tie cells in the layout"
} else {
  pass "largest tie net $largest_net with $largest_loads pins (at most $tie_pin_limit)"
}
