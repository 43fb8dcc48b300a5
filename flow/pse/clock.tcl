set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set core_clock_port core_clk
set register_clock_port reg_clk
set core_net [[$block findBTerm $core_clock_port] getNet]
set register_net [[$block findBTerm $register_clock_port] getNet]

# clock cells
# Every cell of the networks comes from the kit's clock list, apart from the
# clock gates that the RTL places. Each kind is sorted from the smallest.
proc clock_masters {kind} {
  set found {}
  foreach name $::kit_clock_cells {
    set cell [lindex [get_lib_cells */$name] 0]
    if {[$cell $kind]} {
      lappend found [list $name [get_property $cell area]]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }]
}
set clock_cells $kit_clock_cells
set buffer_sizes [clock_masters is_buffer]
set inverter_sizes [clock_masters is_inverter]
if {[llength $buffer_sizes] < 3 || [llength $inverter_sizes] < 2} {
  error "clock cells: the kit's clock list has too few buffers or inverters ($kit_clock_cells)"
}

set trunk_cell [lindex $buffer_sizes end]
set tap_cell [lindex $buffer_sizes end]
set macro_branch_cell [lindex $buffer_sizes end-1]
set trunk_pitch 600.0
set tap_pitch 450.0
set smallest_pocket 40.0
set branch_size 6
set tree_skew 0.15

proc center {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inside {x y x0 y0 x1 y1} {
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc input_pin {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins [get_full_name $inst]/[[$iterm getMTerm] getName]]
    }
  }
  error "[get_full_name $inst] has no input"
}

proc clock_input {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta_pin $iterm]]} {
      return $iterm
    }
  }
  error "gate [$gate getName] has no clock input"
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# macro columns
foreach macro [macro_instances] {
  dict lappend column_macros [[$macro getBBox] xMin] $macro
}
set columns {}
foreach x0 [lsort -integer [dict keys $column_macros]] {
  set macros [dict get $column_macros $x0]
  set x1 [tcl::mathfunc::max {*}[lmap macro $macros { [$macro getBBox] xMax }]]
  lappend columns [list [microns $x0] [microns $x1] $macros]
}
if {[llength $columns] < 2} {
  error "clock trunk: [llength $columns] macro column found, the trunk needs a channel between two"
}
set west_strip [list $core_x0 $core_y0 [lindex $columns 0 0] $core_y1]
set channel_x0 [lindex $columns 0 1]
set channel_x1 [lindex $columns 1 0]
set channel_x [expr {($channel_x0 + $channel_x1) / 2}]

# pockets between the macros of each column
# A pocket is open at both ends, and its spur enters from the end at the channel.
set pockets {}
foreach column $columns {
  lassign $column x0 x1 macros
  set below $core_y0
  foreach macro [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $macros] {
    set y0 [microns [[$macro getBBox] yMin]]
    if {$y0 - $below >= $smallest_pocket} {
      lappend pockets [dict create x0 $x0 y0 $below x1 $x1 y1 $y0]
    }
    set below [microns [[$macro getBBox] yMax]]
  }
  if {$core_y1 - $below >= $smallest_pocket} {
    lappend pockets [dict create x0 $x0 y0 $below x1 $x1 y1 $core_y1]
  }
}
set numbered {}
foreach pocket $pockets {
  set side [expr {[dict get $pocket x1] <= $channel_x ? "west" : "east"}]
  dict set pocket name [format "%s_%04.0f" $side [expr {([dict get $pocket y0] + [dict get $pocket y1]) / 2}]]
  dict set pocket spur_x [expr {$side eq "west" ? [dict get $pocket x1] - 10 : [dict get $pocket x0] + 10}]
  dict set pocket spur_y [expr {([dict get $pocket y0] + [dict get $pocket y1]) / 2}]
  lappend numbered $pocket
}
set pockets $numbered

# macro clock pins, each in the pocket that it faces
set macro_pins {}
foreach macro [macro_instances] {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne $core_net} {
      continue
    }
    lassign [center [$iterm getBBox]] x y
    set home ""
    foreach pocket $pockets {
      if {[inside $x $y [dict get $pocket x0] [expr {[dict get $pocket y0] - 1}] [dict get $pocket x1] [expr {[dict get $pocket y1] + 1}]]} {
        set home [dict get $pocket name]
      }
    }
    if {$home eq ""} {
      error "clock pin [$macro getName]/[[$iterm getMTerm] getName] faces no pocket"
    }
    dict lappend macro_pins $home [list $x $y $iterm]
  }
}

# tap regions
# The west strip is cut into a grid and each pocket along its length, about
# one tap pitch a cell.
set regions {}
lassign $west_strip x0 y0 x1 y1
set columns_across [expr {max(1, round(($x1 - $x0) / $tap_pitch))}]
set rows_across [expr {max(1, round(($y1 - $y0) / $tap_pitch))}]
for {set i 0} {$i < $columns_across} {incr i} {
  for {set j 0} {$j < $rows_across} {incr j} {
    set width [expr {($x1 - $x0) / $columns_across}]
    set height [expr {($y1 - $y0) / $rows_across}]
    lappend regions [dict create name west_strip_${i}_$j pocket "" \
      x0 [expr {$x0 + $i * $width}] y0 [expr {$y0 + $j * $height}] \
      x1 [expr {$x0 + ($i + 1) * $width}] y1 [expr {$y0 + ($j + 1) * $height}]]
  }
}
foreach pocket $pockets {
  set x0 [dict get $pocket x0]
  set x1 [dict get $pocket x1]
  set pieces [expr {max(1, round(($x1 - $x0) / $tap_pitch))}]
  set width [expr {($x1 - $x0) / $pieces}]
  for {set i 0} {$i < $pieces} {incr i} {
    lappend regions [dict create name [dict get $pocket name]_$i pocket [dict get $pocket name] \
      x0 [expr {$x0 + $i * $width}] y0 [dict get $pocket y0] \
      x1 [expr {$x0 + ($i + 1) * $width}] y1 [dict get $pocket y1]]
  }
}

# The region of a point is the one that holds it, or else the one whose
# centre is nearest (the column channel, a macro's halo). A region's area is
# its pocket, or the west strip.
proc region_of {x y} {
  set nearest ""
  foreach region $::regions {
    lassign [lmap key {x0 y0 x1 y1} { dict get $region $key }] x0 y0 x1 y1
    if {[inside $x $y $x0 $y0 $x1 $y1]} {
      return $region
    }
    set gap [distance $x $y [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set nearest_region $region
    }
  }
  return $nearest_region
}

proc area_of {x y} {
  set pocket [dict get [region_of $x $y] pocket]
  return [expr {$pocket eq "" ? "west_strip" : $pocket}]
}

# clock gates
# A gate whose registers lie in one area (the west strip or one pocket) moves
# to the centre of its loads. A gate whose registers reach into several areas
# gets a tap in each area, and a gate that drives other gates feeds them
# directly, both through buffers beside the gate. One tree over several areas
# ran round the macros five and six levels deep, and the nested gates of the
# relaxation stages then set the balance target for every other branch.
set gated_nets {}
set inner_gates {}
set gate_taps {}
set gate_areas {}
set nested {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_clock_gate || [[$inst getFirstOutput] getNet] eq "NULL"} {
    continue
  }
  dict set gate_areas [$inst getName] {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $kit_clock_gate} {
      dict lappend inner_gates [$inst getName] [$iterm getInst]
      dict set nested [[$iterm getInst] getName] 1
    } else {
      set load [list {*}[center [[$iterm getInst] getBBox]] $iterm]
      set areas [dict get $gate_areas [$inst getName]]
      dict lappend areas [area_of {*}[lrange $load 0 1]] $load
      dict set gate_areas [$inst getName] $areas
    }
  }
}

# A gate is split when its registers lie in more than one area or it drives
# inner gates.
proc split_gate {gate} {
  return [expr {[dict size [dict get $::gate_areas [$gate getName]]] > 1 || [dict exists $::inner_gates [$gate getName]]}]
}

# registers below a gate, by area, its inner gates' included
proc reach_areas {gate} {
  set areas [dict get $::gate_areas [$gate getName]]
  if {[dict exists $::inner_gates [$gate getName]]} {
    foreach inner [dict get $::inner_gates [$gate getName]] {
      dict for {area loads} [reach_areas $inner] {
        dict lappend areas $area {*}$loads
      }
    }
  }
  return $areas
}

proc centre_of {loads} {
  return [list [mean [lmap load $loads { lindex $load 0 }]] [mean [lmap load $loads { lindex $load 1 }]]]
}

# A split gate sits at the centre of the registers in the area that holds
# most of those below it, or beside the gate that drives it; its inner gates
# that are split sit beside it.
proc build_gate {gate location} {
  set net [[$gate getFirstOutput] getNet]
  if {![split_gate $gate]} {
    set loads [lindex [dict values [dict get $::gate_areas [$gate getName]]] 0]
    if {$location eq "" && [llength $loads]} {
      set location [centre_of $loads]
    }
    if {$location ne ""} {
      $gate setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
    }
    lappend ::gated_nets [$net getName]
    return
  }
  if {$location eq ""} {
    set largest {}
    foreach loads [dict values [reach_areas $gate]] {
      if {[llength $loads] > [llength $largest]} {
        set largest $loads
      }
    }
    set location [centre_of $largest]
  }
  $gate setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  if {[dict exists $::inner_gates [$gate getName]]} {
    foreach inner [dict get $::inner_gates [$gate getName]] {
      build_gate $inner [expr {[split_gate $inner] ? $location : ""}]
    }
  }
  dict for {area loads} [dict get $::gate_areas [$gate getName]] {
    set tap [insert_buffer -buffer_cell $::tap_cell -load_pins [lmap load $loads { sta_pin [lindex $load 2] }] \
      -location [centre_of $loads] -buffer_name clock_tap_gated -net_name clock_tap_gated]
    if {[llength $loads] > 8} {
      lappend ::gated_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/X]]]
    }
    dict lappend ::gate_taps [$gate getName] $tap
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  set groups [expr {int(ceil([llength $pins] / 8.0))}]
  set size [expr {int(ceil([llength $pins] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    insert_buffer -buffer_cell $::tap_cell -load_pins [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] \
      -location $location -buffer_name clock_gate_buffer -net_name clock_gate_buffer
  }
}
# The gates that clock the read-data capture registers of the planned macros
# are delayed after the balance until their registers are the latest sinks,
# so that each such SRAM leads its own capture registers by about the skew
# window.
set capture_gates {}
foreach pin [lindex [planned_clock_pins] 1] {
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $kit_clock_gate} {
    error "capture register [get_full_name $pin] is not clocked by a clock gate"
  }
  dict set capture_gates [[$driver getInst] getName] 1
}
puts "clock capture gates: [join [lsort [dict keys $capture_gates]] {, }]"

foreach name [dict keys $gate_areas] {
  if {![dict exists $nested $name]} {
    build_gate [$block findInst $name] ""
  }
}

# sinks to regions
set core_gates {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [center [[$iterm getInst] getBBox]] x y
  set home [dict get [region_of $x $y] name]
  set kind registers
  if {[[[$iterm getInst] getMaster] getName] eq $kit_clock_gate} {
    set kind gates
    lappend core_gates [$iterm getInst]
  }
  dict lappend sinks_of $home,$kind [list $x $y $iterm]
}

# taps at the centre of their sinks
# The gates of a region get a tap of their own, since a gated tree is deeper
# than the registers' and is balanced gate by gate. In a pocket the spur
# drives the gates itself where its fanout allows.
set tap_nets {}
set taps {}
set spur_gates {}
foreach region $regions {
  foreach kind {registers gates} {
    set name [dict get $region name]_$kind
    if {![dict exists $sinks_of [dict get $region name],$kind]} {
      continue
    }
    set sinks [dict get $sinks_of [dict get $region name],$kind]
    if {$kind eq "gates" && [dict get $region pocket] ne ""} {
      dict lappend spur_gates [dict get $region pocket] {*}$sinks
      continue
    }
    set x [mean [lmap sink $sinks { lindex $sink 0 }]]
    set y [mean [lmap sink $sinks { lindex $sink 1 }]]
    set tap [insert_buffer -buffer_cell $tap_cell -load_pins [lmap sink $sinks { sta_pin [lindex $sink 2] }] \
      -location [list $x $y] -buffer_name clock_tap_$name -net_name clock_tap_$name]
    lappend tap_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/X]]]
    lappend taps [dict create name $name kind $kind pocket [dict get $region pocket] x $x y $y inst $tap]
  }
}
puts "clock taps: [llength $taps], [llength [$core_net getITerms]] pins left on $core_clock_port"

# macro branches
# Each pocket's macros hang on a buffer of their own in front of their pins,
# fed by the spur, so that their clock runs ahead of the registers' by the
# depth of the tree below the taps.
set macro_branches {}
dict for {pocket pins} $macro_pins {
  set x [mean [lmap pin $pins { lindex $pin 0 }]]
  foreach candidate $pockets {
    if {[dict get $candidate name] eq $pocket} {
      set y [dict get $candidate spur_y]
    }
  }
  set branch [insert_buffer -buffer_cell $macro_branch_cell -load_pins [lmap pin $pins { sta_pin [lindex $pin 2] }] \
    -location [list $x $y] -buffer_name clock_macro_$pocket -net_name clock_macro_$pocket]
  dict set macro_branches $pocket $branch
}

# spurs from the channel into the pockets
set spurs {}
foreach pocket $pockets {
  set name [dict get $pocket name]
  set loads {}
  foreach tap $taps {
    if {[dict get $tap pocket] eq $name} {
      lappend loads [input_pin [dict get $tap inst]]
    }
  }
  if {[dict exists $macro_branches $name]} {
    lappend loads [input_pin [dict get $macro_branches $name]]
  }
  if {[dict exists $spur_gates $name]} {
    set gate_sinks [dict get $spur_gates $name]
    if {[llength $loads] + [llength $gate_sinks] <= 8} {
      lappend loads {*}[lmap sink $gate_sinks { sta_pin [lindex $sink 2] }]
    } else {
      set x [mean [lmap sink $gate_sinks { lindex $sink 0 }]]
      set y [mean [lmap sink $gate_sinks { lindex $sink 1 }]]
      set tap [insert_buffer -buffer_cell $tap_cell -load_pins [lmap sink $gate_sinks { sta_pin [lindex $sink 2] }] \
        -location [list $x $y] -buffer_name clock_tap_${name}_gates -net_name clock_tap_${name}_gates]
      lappend tap_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/X]]]
      lappend loads [input_pin $tap]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set spur [insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
    -location [list [dict get $pocket spur_x] [dict get $pocket spur_y]] \
    -buffer_name clock_spur_$name -net_name clock_spur_$name]
  lappend spurs [list [dict get $pocket spur_x] [dict get $pocket spur_y] $spur]
}

# trunk points
# The trunk runs from the port along the west strip, through the pocket of the
# first column that lies level with the port, to a hub in the channel, and
# then north and south along the channel to the farthest spurs. The hub
# drives spurs within a pitch and a quarter itself.
lassign [center [[[$block findBTerm $core_clock_port] getBPins] getBBox]] port_x port_y
set crossing ""
foreach pocket $pockets {
  if {[dict get $pocket x0] != [lindex $columns 0 0]} {
    continue
  }
  set gap [expr {abs([dict get $pocket spur_y] - $port_y)}]
  if {$crossing eq "" || $gap < $crossing_gap} {
    set crossing $pocket
    set crossing_gap $gap
  }
}
set trunk_y [dict get $crossing spur_y]
set start_x [expr {max($port_x, $core_x0) + 10}]
set west_points [list [list $start_x $port_y]]
set steps [expr {max(1, round(($channel_x - $start_x) / $trunk_pitch))}]
for {set k 1} {$k <= $steps} {incr k} {
  lappend west_points [list [expr {$start_x + $k * ($channel_x - $start_x) / $steps}] $trunk_y]
}
set spur_ys [lmap spur $spurs { lindex $spur 1 }]
set north_points {}
set span [expr {[tcl::mathfunc::max $trunk_y {*}$spur_ys] - $trunk_y}]
if {$span > $smallest_pocket} {
  set steps [expr {int($span / (1.25 * $trunk_pitch))}]
  for {set k 1} {$k <= $steps} {incr k} {
    lappend north_points [list $channel_x [expr {$trunk_y + $k * $span / $steps}]]
  }
}
set south_points {}
set span [expr {$trunk_y - [tcl::mathfunc::min $trunk_y {*}$spur_ys]}]
if {$span > $smallest_pocket} {
  set steps [expr {int($span / (1.25 * $trunk_pitch))}]
  for {set k 1} {$k <= $steps} {incr k} {
    lappend south_points [list $channel_x [expr {$trunk_y - $k * $span / $steps}]]
  }
}

# loads of each trunk point
# Spurs take the nearest point in the channel, the west strip's taps the
# nearest point west of the channel.
set hub [expr {[llength $west_points] - 1}]
set points [concat $west_points $north_points $south_points]
proc nearest_point {x y first last} {
  set best ""
  for {set k $first} {$k <= $last} {incr k} {
    lassign [lindex $::points $k] px py
    set gap [distance $x $y $px $py]
    if {$best eq "" || $gap < $best_gap} {
      set best $k
      set best_gap $gap
    }
  }
  return $best
}
set loads_of {}
foreach spur $spurs {
  lassign $spur x y inst
  dict lappend loads_of [nearest_point $x $y $hub [expr {[llength $points] - 1}]] [list $x $y [input_pin $inst]]
}
foreach tap $taps {
  if {[dict get $tap pocket] ne ""} {
    continue
  }
  set x [dict get $tap x]
  set y [dict get $tap y]
  dict lappend loads_of [nearest_point $x $y 0 [expr {$hub - 1}]] [list $x $y [input_pin [dict get $tap inst]]]
}

# the chains, built from their far ends
proc numbers {first last} {
  set list {}
  for {set k $first} {$k <= $last} {incr k} {
    lappend list $k
  }
  return $list
}

# A point with many loads reaches them through branch buffers, each at the
# centre of a band of loads, so that the trunk's own nets stay short.
proc branch_loads {loads name} {
  if {[llength $loads] <= $::branch_size} {
    return [lmap load $loads { lindex $load 2 }]
  }
  set sorted [lsort -real -index 1 $loads]
  set bands [expr {int(ceil([llength $sorted] / double($::branch_size)))}]
  set size [expr {int(ceil([llength $sorted] / double($bands)))}]
  set pins {}
  for {set band 0} {$band < $bands} {incr band} {
    set group [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set x [mean [lmap load $group { lindex $load 0 }]]
    set y [mean [lmap load $group { lindex $load 1 }]]
    set branch [insert_buffer -buffer_cell $::trunk_cell -load_pins [lmap load $group { lindex $load 2 }] \
      -location [list $x $y] -buffer_name clock_branch_$name -net_name clock_branch_$name]
    lappend pins [input_pin $branch]
  }
  return $pins
}

proc build_chain {indices name} {
  set below ""
  foreach k [lreverse $indices] {
    set loads [branch_loads [expr {[dict exists $::loads_of $k] ? [dict get $::loads_of $k] : {}}] ${name}_$k]
    if {$below ne ""} {
      lappend loads [input_pin $below]
    }
    set below [insert_buffer -buffer_cell $::trunk_cell -load_pins $loads -location [lindex $::points $k] \
      -buffer_name clock_trunk_${name}_$k -net_name clock_trunk_${name}_$k]
  }
  return $below
}
set first_north [expr {$hub + 1}]
set first_south [expr {$hub + 1 + [llength $north_points]}]
if {[llength $north_points]} {
  dict lappend loads_of $hub [list {*}[lindex $points $first_north] [input_pin [build_chain [numbers $first_north [expr {$first_south - 1}]] north]]]
}
if {[llength $south_points]} {
  dict lappend loads_of $hub [list {*}[lindex $points $first_south] [input_pin [build_chain [numbers $first_south [expr {[llength $points] - 1}]] south]]]
}
build_chain [numbers 0 $hub] west
puts [format "clock trunk: %d points west, %d north, %d south, %d spurs, hub at %.1f %.1f" \
  [llength $west_points] [llength $north_points] [llength $south_points] [llength $spurs] $channel_x $trunk_y]

# register clock taps
# The register clock gets a buffer at its port and one tap for its registers
# and one for its gates, like a region of the core clock.
set register_sinks {registers {} gates {}}
set register_gates {}
foreach iterm [$register_net getITerms] {
  if {[$iterm isInputSignal]} {
    set kind [expr {[[[$iterm getInst] getMaster] getName] eq $kit_clock_gate ? "gates" : "registers"}]
    dict lappend register_sinks $kind [list {*}[center [[$iterm getInst] getBBox]] $iterm]
    if {$kind eq "gates"} {
      lappend register_gates [$iterm getInst]
    }
  }
}
set register_taps {}
dict for {kind sinks} $register_sinks {
  if {![llength $sinks]} {
    continue
  }
  set tap [insert_buffer -buffer_cell $tap_cell -load_pins [lmap sink $sinks { sta_pin [lindex $sink 2] }] \
    -location [list [mean [lmap sink $sinks { lindex $sink 0 }]] [mean [lmap sink $sinks { lindex $sink 1 }]]] \
    -buffer_name clock_tap_register_$kind -net_name clock_tap_register_$kind]
  lappend tap_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/X]]]
  if {$kind eq "registers"} {
    lappend register_taps $tap
  }
}
lassign [center [[[$block findBTerm $register_clock_port] getBPins] getBBox]] x y
insert_buffer -buffer_cell $trunk_cell -net [get_nets [$register_net getName]] \
  -location [list [expr {min(max($x, $core_x0 + 10), $core_x1 - 10)}] [expr {min(max($y, $core_y0 + 10), $core_y1 - 10)}]] \
  -buffer_name clock_trunk_register -net_name clock_trunk_register

# trees below the taps and behind the clock gates
detailed_placement
set_max_fanout 8 [current_design]
# The tree's leaves come from the small cells, sized by the builder for a
# slew at the sinks that stays under the limit with room at the slow corner.
set leaf_cells [concat [lrange $buffer_sizes 0 1] [lrange $inverter_sizes 0 1]]
set tree_cells [concat [lrange $buffer_sizes 0 end-1] [lrange $inverter_sizes 0 end-1]]
set leaf_slew 0.2
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] \
  -buf_list $tree_cells -sink_clustering_buffer $leaf_cells -max_sink_slew $leaf_slew \
  -sink_clustering_size 8 -max_skew $tree_skew

# A gate with few registers can be left without a tree, which the sign-off
# check of built trees fails, so such a net gets one buffer.
foreach name $gated_nets {
  set net [$block findNet $name]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_cells} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets $name] -buffer_cell [lindex $buffer_sizes 0] -buffer_name clock_leaf -net_name clock_leaf
  }
}

# register sinks below a net, through buffers, inverters and gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::clock_cells || $master eq $::kit_clock_gate} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[sinks_below [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc late_arrival {iterm} {
  set vertex [lindex [[lindex [sta_pin $iterm] 0] vertices] 0]
  return [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

# balance
# A unit is a register tap, a gate, or a tap or inner gate of a split gate,
# and an SRAM branch. Each unit that runs ahead of its target gets delay from
# a chain of the smallest clock buffer, which gives about chain_delay at the
# slow corner on a light load. The chains are planned from the port down,
# once a round: on each net, the loads whose units all still need delay share
# one chain, and a load leaves the chain at the node where its own need ends.
# A round adds chain_share of the least need of its loads and is timed again.
# The chains hold buffers alone: on a buf_2 load at the slow corner a buf_2
# gives 0.13 ns and a pair of inv_2 0.09 ns in two cells.
set balance_step 0.06
set balance_rounds 24
set balance_allowance 0.35
set chain_delay 0.09
set chain_share 0.7
set head_need 0.5
set capture_lag 0.05
set capture_tolerance 0.03
set chain_cell [lindex $buffer_sizes 0]
set chain_names {}

proc unit {inst pin} {
  return [list [$inst getName] $pin [[$inst getFirstOutput] getNet]]
}

# A gate is one unit, unless it is split: then each of its taps and each
# inner gate are units of their own.
proc gate_units {gate} {
  if {![split_gate $gate]} {
    return [list [unit $gate [sta_pin [clock_input $gate]]]]
  }
  set units {}
  if {[dict exists $::gate_taps [$gate getName]]} {
    foreach tap [dict get $::gate_taps [$gate getName]] {
      lappend units [unit [sta::sta_to_db_inst $tap] [input_pin $tap]]
    }
  }
  if {[dict exists $::inner_gates [$gate getName]]} {
    foreach inner [dict get $::inner_gates [$gate getName]] {
      lappend units {*}[gate_units $inner]
    }
  }
  return $units
}

proc pin_key {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc network_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ([$master getName] in $::clock_cells || [$master getName] eq $::kit_clock_gate)}]
}

# least need of the units below a load, with sinks outside any unit at zero
proc load_need {iterm} {
  set key [pin_key $iterm]
  if {[dict exists $::unit_need $key]} {
    return [dict get $::unit_need $key]
  }
  set inst [$iterm getInst]
  if {[network_cell $inst]} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return [net_need [$output getNet]]
    }
  }
  return 0.0
}

proc net_need {net} {
  if {[dict exists $::net_needs [$net getName]]} {
    return [dict get $::net_needs [$net getName]]
  }
  set need ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set value [load_need $iterm]
      if {$need eq "" || $value < $need} {
        set need $value
      }
    }
  }
  if {$need eq ""} {
    set need 0.0
  }
  dict set ::net_needs [$net getName] $need
  return $need
}

# chains of a round, from a net down, each as its loads and its cell count
proc plan_chains {net least_need} {
  set needing {}
  set least ""
  set plans {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set need [load_need $iterm]
    if {$need > $least_need} {
      lappend needing $iterm
      if {$least eq "" || $need < $least} {
        set least $need
      }
    } elseif {![dict exists $::unit_need [pin_key $iterm]] && [network_cell [$iterm getInst]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend plans {*}[plan_chains [$output getNet] $least_need]
      }
    }
  }
  if {[llength $needing]} {
    lappend plans [list $needing [expr {max(1, int($::chain_share * $least / $::chain_delay))}]]
  }
  return $plans
}

proc insert_chain {iterms cells} {
  set pins [lmap iterm $iterms { sta_pin $iterm }]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  for {set k 0} {$k < $cells} {incr k} {
    set cell [insert_buffer -buffer_cell $::chain_cell -load_pins $pins -location [list [mean $xs] [mean $ys]] \
      -buffer_name clock_balance -net_name clock_balance]
    lappend ::chain_names [get_full_name $cell]
  }
}

# Each chain cell takes the smallest buffer that keeps the slew at its loads
# within the leaves' aim. A slower edge at a tap or gate only adds to the
# delay that the chain is there to give.
proc size_chains {} {
  foreach name $::chain_names {
    set inst [[ord::get_db_block] findInst $name]
    foreach size $::buffer_sizes {
      replace_cell $name $size
      if {[load_slew $inst] <= $::driver_slew} {
        break
      }
    }
  }
}

# A unit's arrival is the mean late arrival of its sinks, or for an SRAM
# branch the earliest. The first rounds put only the heads of the chains in
# place, two cells so that the first is a small load, ahead of loads that need
# more than head_need. They take the early loads off the nets that the latest
# units share, which makes those earlier, and the heads go on while the
# latest unit still gains. The latest fell by about 0.4 ns in them (run 21),
# so a unit that needs less waits for the target to settle. The target
# follows the latest unit less the allowance until then and may only fall
# after. An SRAM branch aims at macro_lead ahead of the latest register of
# the round, and joins a chain once it needs half a chain cell.
proc balance {clock root units macro_units} {
  set target ""
  set heads 1
  set cells_before [llength $::chain_names]
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set arrivals {}
    foreach unit $units {
      lassign $unit name pin net
      dict set arrivals $name [expr {1e9 * [mean [lmap iterm [sinks_below $net] { late_arrival $iterm }]]}]
    }
    foreach unit $macro_units {
      lassign $unit name pin net
      dict set arrivals $name [expr {1e9 * [tcl::mathfunc::min {*}[lmap iterm [sinks_below $net] { late_arrival $iterm }]]}]
    }
    set unit_arrivals [lmap unit $units { dict get $arrivals [lindex $unit 0] }]
    set latest [tcl::mathfunc::max {*}$unit_arrivals]
    set heads [expr {$round == 0 || ($heads && $previous_latest - $latest > $::balance_step / 2)}]
    if {$round == 0} {
      set first_latest $latest
    }
    if {$heads} {
      set target [expr {$latest - $::balance_allowance}]
    } else {
      set target [expr {min($target, $latest - $::balance_allowance)}]
    }
    set previous_latest $latest
    set register_latest 0
    foreach iterm [sinks_below $root] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set register_latest [expr {max($register_latest, 1e9 * [late_arrival $iterm])}]
      }
    }
    set ::unit_need {}
    set ::net_needs {}
    set early 0
    foreach unit $units {
      lassign $unit name pin net
      set need [expr {$target - [dict get $arrivals $name]}]
      dict set ::unit_need [pin_key [sta::sta_to_db_pin $pin]] $need
      if {$need > $::balance_step} {
        incr early
      }
    }
    foreach unit $macro_units {
      lassign $unit name pin net
      set need [expr {$register_latest - $::macro_lead - [dict get $arrivals $name]}]
      if {$need < $::chain_delay / 2} {
        set need 0.0
      } else {
        set need [expr {max($need, $::balance_step + 0.001)}]
        incr early
      }
      dict set ::unit_need [pin_key [sta::sta_to_db_pin $pin]] $need
    }
    set plans [plan_chains $root [expr {$heads ? $::head_need : $::balance_step}]]
    if {$heads && ![llength $plans]} {
      set heads 0
      set plans [plan_chains $root $::balance_step]
    }
    if {$heads} {
      set plans [lmap plan $plans { list [lindex $plan 0] [expr {min(2, [lindex $plan 1])}] }]
    }
    set cells [tcl::mathop::+ 0 {*}[lmap plan $plans { lindex $plan 1 }]]
    puts [format "clock balance %s round %d: %d units from %.3f to %.3f ns, target %.3f ns, %d early, %d chains of %d cells" \
      $clock $round [llength $units] [tcl::mathfunc::min {*}$unit_arrivals] $latest $target $early [llength $plans] $cells]
    if {![llength $plans]} {
      puts [format "clock balance %s: latest unit from %.3f to %.3f ns, %d chain cells" $clock $first_latest $latest \
        [expr {[llength $::chain_names] - $cells_before}]]
      break
    }
    global_route -start_incremental
    foreach plan $plans {
      insert_chain {*}$plan
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    size_chains
  }
}

# The arrivals are timed on global routes, because the estimate from the
# placement prices the trunk as if it ran on the lower layers, and a tree
# balanced on it came out 0.6 ns uneven once routed.
global_route -allow_congestion
estimate_parasitics -global_routing

# leaves of the script's own
# A cell that drives register or SRAM clock pins takes the smallest cell of
# its polarity that keeps the slew at its loads within the leaves' aim at the
# slow corner. Cells that drive other cells keep their strength, since the
# latest branch sets the insertion delay of every other.
set driver_slew [expr {0.8 * $leaf_slew}]
set branch_slew 0.08

proc drives_sinks {inst} {
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master getName] ni $::clock_cells && [$master getName] ne $::kit_clock_gate)} {
        return 1
      }
    }
  }
  return 0
}

proc load_slew {inst} {
  set worst 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc network_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ($master in $::clock_cells || $master eq $::kit_clock_gate)} {
      if {$master ne $::kit_clock_gate} {
        lappend cells $inst
      }
      lappend cells {*}[network_cells [[$inst getFirstOutput] getNet]]
    }
  }
  return $cells
}

set sized {}
foreach inst [concat [network_cells $core_net] [network_cells $register_net]] {
  set name [$inst getName]
  if {[regexp {^(clock_trunk|clock_branch|clock_spur|clock_macro|clkbuf_)} $name]} {
    continue
  }
  set target [expr {[drives_sinks $inst] ? $driver_slew : $branch_slew}]
  set sizes [expr {[string match *inv* [[$inst getMaster] getName]] ? $inverter_sizes : $buffer_sizes}]
  foreach size $sizes {
    replace_cell $name $size
    if {[load_slew $inst] <= $target} {
      break
    }
  }
  dict incr sized $size
}
puts "clock drivers sized: [join [lmap {size count} $sized { string cat $count " " $size }] {, }]"

# The clock-tree check counts the SRAM clock pins among the core sinks, so an
# SRAM may lead the latest register by no more than the skew limit of 0.6 ns.
# The lead spares the SRAM inputs' hold cells. The balance aims each SRAM
# branch at macro_lead on its own estimate, and the branch is then set on its
# chain node below.
set macro_lead 0.62
set units {}
foreach tap $taps {
  if {[dict get $tap kind] eq "registers"} {
    lappend units [unit [sta::sta_to_db_inst [dict get $tap inst]] [input_pin [dict get $tap inst]]]
  }
}
foreach gate $core_gates {
  lappend units {*}[gate_units $gate]
}
set macro_units [lmap {pocket branch} $macro_branches { unit [sta::sta_to_db_inst $branch] [input_pin $branch] }]
balance $core_clock_port $core_net $units $macro_units

# late capture registers
# Each capture gate takes chain cells ahead of its clock pin, one at a time,
# while its earliest register is more than capture_tolerance short of the
# aim: capture_lag after the latest register outside the capture groups, or
# the latest group where that is later. Each cell takes the size that brings
# the group nearest the aim, and a cell that still passes the aim by more
# than the tolerance goes again, since a group past the aim takes the lead
# from every other SRAM. The cells sit below every shared node, so no other
# register moves, and each SRAM's lead on the latest register is then about
# its lead on its own capture registers. The lag covers the deeper capture
# trees of the relaxation stages, which lost up to 0.08 ns more than the
# integrator's from this estimate to extraction (run 26). A group past the
# aim gives its chain cells back first. The repair behind the tree took the
# other registers 0.14 ns earlier while the groups kept the cells of the first
# aim, and the skew after the stage read 0.606 ns (run 42).
set capture_units [lmap unit $units { expr {[dict exists $capture_gates [lindex $unit 0]] ? $unit : [continue]} }]
set capture_pins {}
foreach unit $capture_units {
  foreach iterm [sinks_below [lindex $unit 2]] {
    dict set capture_pins [pin_key $iterm] 1
  }
}
# The chain cell next to a pin goes, and the pin takes the cell's input net.
proc remove_chain_cell {iterm} {
  set net [$iterm getNet]
  set cell [[net_driver $net] getInst]
  set above [[lindex [lmap pin [$cell getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
  global_route -start_incremental
  $iterm disconnect
  set ::chain_names [lsearch -all -inline -not -exact $::chain_names [$cell getName]]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $iterm connect $above
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc earliest_arrival {net} {
  return [expr {1e9 * [tcl::mathfunc::min {*}[lmap iterm [sinks_below $net] { late_arrival $iterm }]]}]
}
proc delay_captures {} {
  global capture_units capture_pins core_net capture_lag capture_tolerance chain_delay chain_names buffer_sizes block driver_slew
  set capture_aim 0
  foreach iterm [sinks_below $core_net] {
    if {![[[$iterm getInst] getMaster] isBlock] && ![dict exists $capture_pins [pin_key $iterm]]} {
      set capture_aim [expr {max($capture_aim, 1e9 * [late_arrival $iterm])}]
    }
  }
  set capture_aim [expr {$capture_aim + $capture_lag}]

  # a group past the aim gives back the chain cells ahead of its gate
  foreach unit $capture_units {
    lassign $unit name pin net
    set iterm [sta::sta_to_db_pin $pin]
    while {[earliest_arrival $net] > $capture_aim + $capture_tolerance
        && [lsearch -exact $chain_names [[[net_driver [$iterm getNet]] getInst] getName]] >= 0} {
      remove_chain_cell $iterm
    }
  }
  foreach unit $capture_units {
    set capture_aim [expr {max($capture_aim, [earliest_arrival [lindex $unit 2]])}]
  }
  foreach unit $capture_units {
    lassign $unit name pin net
    set iterm [sta::sta_to_db_pin $pin]
    set before [earliest_arrival $net]
    set arrival $before
    set cells 0
    while {$arrival < $capture_aim - $capture_tolerance && $cells < 12} {
      global_route -start_incremental
      insert_chain [list $iterm] 1
      global_route -end_incremental
      estimate_parasitics -global_routing
      size_chains
      incr cells
      set last [lindex $chain_names end]
      set best ""
      foreach size $buffer_sizes {
        replace_cell $last $size
        set gap [expr {abs([earliest_arrival $net] - $capture_aim)}]
        if {[load_slew [$block findInst $last]] <= $driver_slew && ($best eq "" || $gap < $best_gap)} {
          set best $size
          set best_gap $gap
        }
      }
      replace_cell $last $best
      set arrival [earliest_arrival $net]
      if {$arrival > $capture_aim + $capture_tolerance} {
        remove_chain_cell $iterm
        incr cells -1
        set arrival [earliest_arrival $net]
        break
      }
    }
    puts [format "clock capture gate %s: %d chain cells, earliest register from %.3f to %.3f ns, aim %.3f ns" \
      $name $cells $before $arrival $capture_aim]
  }
}
delay_captures

# SRAM branches on their chain nodes
# The branches are judged as the clock-tree check judges them, at the slow
# corner midway between early and late arrival, on a fresh global route like
# the one that the check reads after this stage. Each branch is tried on its
# own node and on the node above where its driver is a chain cell, each
# straight or behind up to three chain cells of its own, with every size of
# its buffer. It takes the choice whose lead on the latest register comes nearest
# macro_check_lead without passing macro_check_cap, 40 ps under the skew
# limit, because the check's own route after the stage read a lead 0.03 ns
# above the stage's (run 33). Routing takes 0.03 to 0.09 ns more off the lead
# (run 21). Chain cells left without a load go.
set macro_check_lead 0.550
set macro_check_cap 0.560

proc slow_arrival {iterm} {
  set sides {}
  set vertex [lindex [[lindex [sta_pin $iterm] 0] vertices] 0]
  foreach min_max {min max} {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ slow \^(min|max) } [$path tag]]} {
        dict set sides $min_max [$path arrival]
      }
    }
    $paths finish
  }
  if {[dict size $sides] != 2} {
    error "clock macro branch: no slow arrival at [$iterm getInst] [[$iterm getMTerm] getName]"
  }
  return [expr {1e9 * ([dict get $sides min] + [dict get $sides max]) / 2}]
}

proc macro_lead_of {net} {
  return [expr {$::check_latest - [tcl::mathfunc::min {*}[lmap iterm [sinks_below $net] { slow_arrival $iterm }]]}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc loads_of {net} {
  return [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
}

# The branch hangs on a node, straight or behind chain cells of its own,
# which are made or removed as needed.
proc own_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  set driver [[net_driver $net] getInst]
  while {[$driver getName] in $::branch_cells} {
    lappend cells $driver
    set net [input_net $driver]
    set driver [[net_driver $net] getInst]
  }
  return [list $net $cells]
}

proc hang {iterm node count} {
  lassign [own_cells $iterm] home cells
  if {$home eq $node && [llength $cells] == $count} {
    return
  }
  global_route -start_incremental
  set nets [list [$iterm getNet]]
  foreach cell [lrange $cells 0 end-1] {
    lappend nets [input_net $cell]
  }
  $iterm disconnect
  foreach cell $cells {
    set ::branch_cells [lsearch -all -inline -not -exact $::branch_cells [$cell getName]]
    set ::chain_names [lsearch -all -inline -not -exact $::chain_names [$cell getName]]
    odb::dbInst_destroy $cell
  }
  if {[llength $cells]} {
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  $iterm connect $node
  for {set k 0} {$k < $count} {incr k} {
    insert_chain [list $iterm] 1
    lappend ::branch_cells [lindex $::chain_names end]
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc latest_register {} {
  set latest 0
  foreach iterm [sinks_below $::core_net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set latest [expr {max($latest, [slow_arrival $iterm])}]
    }
  }
  return $latest
}

proc set_branch {unit} {
  global chain_names buffer_sizes macro_check_lead macro_check_cap block driver_slew
  lassign $unit name pin net
  set iterm [sta::sta_to_db_pin $pin]
  set home [lindex [own_cells $iterm] 0]
  set driver [[net_driver $home] getInst]
  set nodes [list $home]
  if {[$driver getName] in $chain_names} {
    lappend nodes [input_net $driver]
  }
  set choices {}
  foreach node $nodes {
    foreach count {0 1 2 3} {
      lappend choices [list $node $count]
    }
  }
  set best ""
  foreach choice $choices {
    hang $iterm {*}$choice
    foreach size [lrange $buffer_sizes 1 end] {
      replace_cell $name $size
      set lead [macro_lead_of $net]
      set gap [expr {abs($lead - $macro_check_lead)}]
      if {$lead <= $macro_check_cap && [load_slew [$block findInst $name]] <= $driver_slew
          && ($best eq "" || $gap < $best_gap)} {
        set best [list $choice $size]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "clock macro branch $name: no node and size lead by at most $macro_check_cap ns"
  }
  lassign $best choice size
  hang $iterm {*}$choice
  replace_cell $name $size
  if {[lindex $choice 0] ne $home && ![loads_of $home]} {
    set chain_names [lsearch -all -inline -not -exact $chain_names [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $home
  }
  puts [format "clock macro branch %s: %s node, %d cells of its own, %s, leads the latest register by %.3f ns" $name \
    [expr {[lindex $choice 0] eq $home ? "own" : "upper"}] [lindex $choice 1] $size [macro_lead_of $net]]
}

proc set_branches {} {
  global macro_units macro_check_cap buffer_sizes block driver_slew macro_check_lead
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set ::check_latest [latest_register]
  foreach unit $macro_units {
    set_branch $unit
  }

  # A branch set early can drift with those set after it, so each is judged
  # again and, over the cap, takes the size of its buffer that brings it back,
  # or else is set again from its present node.
  foreach unit $macro_units {
    lassign $unit name pin net
    if {[macro_lead_of $net] <= $macro_check_cap} {
      continue
    }
    set best ""
    foreach size [lrange $buffer_sizes 1 end] {
      replace_cell $name $size
      set lead [macro_lead_of $net]
      if {$lead <= $macro_check_cap && [load_slew [$block findInst $name]] <= $driver_slew
          && ($best eq "" || abs($lead - $macro_check_lead) < $best_gap)} {
        set best $size
        set best_gap [expr {abs($lead - $macro_check_lead)}]
      }
    }
    if {$best eq ""} {
      set_branch $unit
      continue
    }
    replace_cell $name $best
    puts [format "clock macro branch %s: judged again, %s, leads the latest register by %.3f ns" $name $best [macro_lead_of $net]]
  }
}
set branch_cells {}
set_branches

set units {}
foreach tap $register_taps {
  lappend units [unit [sta::sta_to_db_inst $tap] [input_pin $tap]]
}
foreach gate $register_gates {
  lappend units {*}[gate_units $gate]
}
balance $register_clock_port $register_net $units {}

# port registers
# Sign-off holds the core_clk registers on port paths within 0.5 ns of their
# mean arrival. The egress sits at the end of a short branch at the east edge
# and ran 0.55 ns early at the slow corner, so each port register that leads
# the mean by more than port_lead gets a chain ahead of its clock pin.
set port_lead 0.25
# Registers are found from each port through at most port_depth cells.
set port_depth 3
proc port_registers {net forward depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$forward != [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::kit_clock_gate} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [$next getNet] ne $net && ($forward ? [$next isOutputSignal] : [$next isInputSignal])} {
          lappend found {*}[port_registers [$next getNet] $forward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set port_insts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || ![string match {pix_*} $name] && ![string match {res_*} $name]} {
    continue
  }
  lappend port_insts {*}[port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] $port_depth]
}
set port_clock_pins [lmap inst [lsort -unique $port_insts] { $inst findITerm CLK }]
set port_mean [mean [lmap iterm $port_clock_pins { late_arrival $iterm }]]
set port_delayed 0
global_route -start_incremental
foreach iterm $port_clock_pins {
  set lead [expr {($port_mean - [late_arrival $iterm]) * 1e9}]
  if {$lead > $port_lead} {
    insert_chain [list $iterm] [expr {max(1, int(($lead - $port_lead) / $chain_delay))}]
    incr port_delayed
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
size_chains
puts [format "clock port registers: %d of %d delayed, mean arrival %.3f ns" \
  $port_delayed [llength $port_clock_pins] [expr {$port_mean * 1e9}]]

# the finished network is kept as it stands
proc network_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master getName] in $::clock_cells || [$master getName] eq $::kit_clock_gate)} {
      lappend nets {*}[network_nets [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
  return $nets
}
set network [concat [network_nets $core_net] [network_nets $register_net]]
set_dont_touch [get_nets $network]
puts "clock network: [llength $network] nets kept"

# The setup repair behind the tree moves cells, which shifted the capture
# registers of one group 0.035 ns earlier and the others up to 0.04 ns later.
# The clock stage calls this once the repair is placed: the capture gates and
# SRAM branches are then set again, before any hold repair.
proc trim_clock {} {
  set network [concat [network_nets $::core_net] [network_nets $::register_net]]
  unset_dont_touch [get_nets $network]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  delay_captures
  set_branches
  set network [concat [network_nets $::core_net] [network_nets $::register_net]]
  set_dont_touch [get_nets $network]
}
