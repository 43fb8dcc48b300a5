proc spare_name {area number kind} {
  return [format "spare_%s_%02d_%s" $area $number $kind]
}

proc spare_group_of {name} {
  if {[regexp {^spare_([a-z]+[0-9]?)_([0-9]{2})_([a-z0-9]+_[0-9])$} $name -> area number kind]} {
    return [list $area [scan $number %d] $kind]
  }
  return ""
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "the kit has no $name"
  }
  return $master
}

proc spare_group_width {} {
  set width 0
  foreach row $::spare_layout {
    set length 0
    foreach {kind cell} $row {
      incr length [[master_of $cell] getWidth]
    }
    set width [expr {max($width, $length)}]
  }
  return [microns $width]
}

# The row that holds a span of x at y, or "" where the halos cut it.
proc row_at {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc capture_boxes {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match capture_* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# centres on an nx by ny grid over an area
proc grid_centres {area nx ny} {
  lassign $area x0 y0 x1 y1
  set centres {}
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      lappend centres [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]]
    }
  }
  return $centres
}

# worst distance from a point of the area to its nearest centre, on a 5 um raster
proc worst_reach {area centres} {
  lassign $area x0 y0 x1 y1
  set worst 0
  for {set x $x0} {$x <= $x1 + 2.5} {set x [expr {$x + 5}]} {
    set px [expr {min($x, $x1)}]
    for {set y $y0} {$y <= $y1 + 2.5} {set y [expr {$y + 5}]} {
      set py [expr {min($y, $y1)}]
      set nearest Inf
      foreach centre $centres {
        set distance [expr {abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return $worst
}

# A group's rows, bottom up, at the lowest row position whose box avoids the
# capture bands, searched outward from the wanted centre.
proc group_origin {area x y width height bands} {
  lassign $area ax0 ay0 ax1 ay1
  set x [snap_down [expr {max($ax0, min($ax1 - $width, $x - $width / 2))}] $::core_x0 $::site_width]
  set wanted [expr {round(($y - $height / 2 - $::core_y0) / $::row_height)}]
  set rows [expr {round($height / $::row_height)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach index [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      set y0 [expr {$::core_y0 + $index * $::row_height}]
      set box [list $x $y0 [expr {$x + $width}] [expr {$y0 + $height}]]
      if {$y0 < $ay0 - 1e-6 || $y0 + $height > $ay1 + 1e-6} {
        continue
      }
      set clear 1
      foreach band $bands {
        if {[overlaps $box $band]} {
          set clear 0
        }
      }
      for {set row 0} {$clear && $row < $rows} {incr row} {
        if {[row_at [dbu $x] [dbu [expr {$x + $width}]] [dbu [expr {$y0 + $row * $::row_height}]]] eq ""} {
          set clear 0
        }
      }
      if {$clear} {
        return [list $x $y0]
      }
    }
  }
  error "no room for a spare group near ([format %.1f $x], [format %.1f $y])"
}

proc build_spare_group {area number x y} {
  set block [ord::get_db_block]
  set row_index 0
  foreach layout_row $::spare_layout {
    set row_y [expr {$y + $row_index * $::row_height}]
    set row [row_at [dbu $x] [dbu [expr {$x + [spare_group_width]}]] [dbu $row_y]]
    set cell_x [dbu $x]
    foreach {kind cell} $layout_row {
      set inst [odb::dbInst_create $block [master_of $cell] [spare_name $area $number $kind]]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x [dbu $row_y]
      $inst setPlacementStatus FIRM
      incr cell_x [[master_of $cell] getWidth]
    }
    incr row_index
  }

  # ties, inputs and the flops' own pins
  set enable [port_net $::scan_enable_port]
  set clock [port_net [lindex $::scan_chain_clocks 0]]
  foreach {tie loads} $::spare_ties {
    set inst [$block findInst [spare_name $area $number $tie]]
    set side [expr {[string match tiehi* $tie] ? "hi" : "lo"}]
    set net [odb::dbNet_create $block [$inst getName]_net]
    [$inst findITerm [lindex [set ::kit_tie_$side] 1]] connect $net
    $inst setDoNotTouch 1
    foreach load $loads {
      lassign [split $load /] kind pin
      set target [$block findInst [spare_name $area $number $kind]]
      if {$pin ne ""} {
        connect_pin $target $pin $net
        continue
      }
      foreach iterm [$target getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $target setDoNotTouch 1
    }
    if {[llength [$net getITerms]] > $::tie_fanout + 1} {
      error "spare tie [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    $net setDoNotTouch 1
  }
  foreach {kind cell} [concat {*}$::spare_layout] {
    set inst [$block findInst [spare_name $area $number $kind]]
    if {[is_scan_flop [$inst getMaster]]} {
      connect_pin $inst SCE $enable
      connect_pin $inst CLK $clock
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SCD"} {
        error "spare input [$inst getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
  }
}

# Groups on a grid over each area of rows, the fewest that keep every point of
# the area within the reach of a group's centre once the groups are moved off
# the capture bands.
proc place_spare_groups {areas} {
  set width [spare_group_width]
  set height [expr {[llength $::spare_layout] * $::row_height}]
  set bands [capture_boxes]
  set total 0
  foreach {name area} $areas {
    lassign $area x0 y0 x1 y1
    set options {}
    for {set nx 1} {$nx <= 12} {incr nx} {
      for {set ny 1} {$ny <= 12} {incr ny} {
        set estimate [expr {($x1 - $x0) / (2.0 * $nx) + ($y1 - $y0) / (2.0 * $ny)}]
        if {$estimate <= $::spare_reach} {
          lappend options [list [expr {$nx * $ny}] $estimate $nx $ny]
        }
      }
    }
    set placed ""
    foreach option [lsort -integer -index 0 [lsort -real -index 1 $options]] {
      lassign $option count estimate nx ny
      set origins {}
      set centres {}
      foreach centre [grid_centres $area $nx $ny] {
        set origin [group_origin $area {*}$centre $width $height $bands]
        lappend origins $origin
        lappend centres [list [expr {[lindex $origin 0] + $width / 2}] [expr {[lindex $origin 1] + $height / 2}]]
      }
      set worst [worst_reach $area $centres]
      if {$worst <= $::spare_reach} {
        set placed $origins
        break
      }
    }
    if {$placed eq ""} {
      error "no grid of spare groups reaches every row of $name"
    }
    set number 0
    foreach origin $placed {
      build_spare_group $name $number {*}$origin
      incr number
    }
    incr total $number
    puts [format "spare groups %s: %d on a %d x %d grid, farthest point %.0f um from a group" $name $number $nx $ny $worst]
  }
  puts "spare groups: $total of [expr {[llength [concat {*}$::spare_layout]] / 2}] cells each"
}

proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [spare_group_of [$inst getName]]
    if {$parts ne ""} {
      lassign $parts area number kind
      dict set groups "${area}_$number" $kind $inst
    }
  }
  return $groups
}

proc box_centre {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  return [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
}

# input ports whose nets reach a register of the clock through buffers and
# inverters alone
proc sampled_ports {clock} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set found 0
    for {set depth 0} {$depth < 4 && !$found && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} {
            continue
          }
          if {[is_scan_flop [$inst getMaster]]} {
            if {[clock_port [clock_iterm $inst]] eq $clock} {
              set found 1
            }
          } elseif {[set pair [buffer_nets $inst]] ne "" && [lindex $pair 1] ne "NULL"} {
            lappend next [lindex $pair 1]
          }
        }
      }
      set nets $next
    }
    if {$found} {
      set box [$bterm getBBox]
      lappend ports [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $ports
}

# The second flop of a group goes on the register clock in the register areas
# and wherever a register of that clock lies within reach of the group. The
# ports that those registers sample count as registers too, because the
# timing-driven placement moves such a register to its port: a reset
# synchronizer's first stage moved 930 um to core_rst_n after the first
# placement.
proc assign_spare_clocks {} {
  set block [ord::get_db_block]
  set register_clock [lindex $::scan_chain_clocks end]
  set registers [sampled_ports $register_clock]
  set ports [llength $registers]
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && [spare_group_of [$inst getName]] eq ""
        && [clock_port [clock_iterm $inst]] eq $register_clock} {
      lappend registers [box_centre [list $inst]]
    }
  }
  set moved 0
  dict for {group cells} [spare_groups] {
    lassign [box_centre [dict values $cells]] x y
    set area [regsub {_[0-9]+$} $group ""]
    set near [expr {$area in $::spare_register_areas}]
    foreach register $registers {
      if {$near} {
        break
      }
      if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $::spare_reach} {
        set near 1
      }
    }
    if {$near} {
      connect_pin [dict get $cells flop_1] CLK [port_net $register_clock]
      incr moved
    }
  }
  puts "spare flops: $moved groups with a flop on $register_clock, [expr {[llength $registers] - $ports}] registers on it and $ports ports that they sample"
}

# Timing-driven placement can draw a register away from where the spare
# clocks were assigned, and a register that a port resets moves towards that
# port. Each register beyond reach of every spare flop of its clock is pulled
# straight towards the nearest one, to pull_margin inside the reach, before
# the cells are legalized.
proc pull_into_spare_reach {} {
  set block [ord::get_db_block]
  set flops {}
  dict for {group cells} [spare_groups] {
    foreach kind {flop_0 flop_1} {
      set flop [dict get $cells $kind]
      lappend flops [list [clock_port [clock_iterm $flop]] {*}[box_centre [list $flop]]]
    }
  }
  set limit [expr {$::spare_reach - $::pull_margin}]
  set pulled 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]] || [spare_group_of [$inst getName]] ne ""} {
      continue
    }
    set clock [clock_port [clock_iterm $inst]]
    lassign [box_centre [list $inst]] x y
    set nearest ""
    foreach flop $flops {
      lassign $flop flop_clock flop_x flop_y
      if {$flop_clock ne $clock} {
        continue
      }
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $flop_x $flop_y]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] <= $limit} {
      continue
    }
    lassign $nearest distance flop_x flop_y
    set share [expr {($distance - $limit) / $distance}]
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + [dbu [expr {($flop_x - $x) * $share}]]}] \
      [expr {$bottom + [dbu [expr {($flop_y - $y) * $share}]]}]
    puts [format "spare reach: %s pulled %.1f um towards the spare flop at (%.1f, %.1f)" \
      [$inst getName] [expr {$distance - $limit}] $flop_x $flop_y]
    incr pulled
  }
  puts "spare reach: $pulled registers pulled within [format %.0f $limit] um of a spare flop of their clock"
}

# shared tie cells
# Each tie net is cut into clusters of nearby pins, at most tie_fanout each
# and within tie_span of half perimeter, with one tie cell at the centre.
# Register pins are taken in Hilbert order and neighbouring clusters merged;
# an SRAM's pins are taken along its pin edge. The new nets are dont_touch,
# since design repair would otherwise split every tie net that it finds long.
proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc chunk_points {points} {
  set clusters {}
  set current {}
  foreach point $points {
    if {[llength $current] && ([llength $current] >= $::tie_fanout
        || [half_perimeter [concat $current [list $point]]] > $::tie_span)} {
      lappend clusters $current
      set current {}
    }
    lappend current $point
  }
  if {[llength $current]} {
    lappend clusters $current
  }
  return $clusters
}

proc merge_clusters {clusters} {
  set changed 1
  while {$changed} {
    set changed 0
    set count [llength $clusters]
    for {set i 0} {$i < $count} {incr i} {
      set first [lindex $clusters $i]
      if {![llength $first] || [llength $first] >= $::tie_fanout} {
        continue
      }
      set best ""
      for {set j [expr {$i + 1}]} {$j < min($count, $i + 5)} {incr j} {
        set second [lindex $clusters $j]
        if {![llength $second] || [llength $first] + [llength $second] > $::tie_fanout} {
          continue
        }
        set span [half_perimeter [concat $first $second]]
        if {$span <= $::tie_span && ($best eq "" || $span < [lindex $best 0])} {
          set best [list $span $j]
        }
      }
      if {$best ne ""} {
        set j [lindex $best 1]
        lset clusters $i [concat $first [lindex $clusters $j]]
        lset clusters $j {}
        set changed 1
      }
    }
    set clusters [lsearch -all -inline -not -exact $clusters {}]
  }
  return $clusters
}

proc share_tie_cells {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size 4096
  set before 0
  set after 0
  set largest 0
  foreach side {hi lo} {
    lassign [set ::kit_tie_$side] cell pin
    array unset pins_of
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $cell || [spare_group_of [$inst getName]] ne ""} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        continue
      }
      incr before
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} {
            continue
          }
          set load [$iterm getInst]
          lassign [box_centre [list $load]] x y
          if {[[$load getMaster] isBlock]} {
            set box [$iterm getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend pins_of([$load getName]) [list $x $y $iterm]
          } else {
            set cell_x [expr {min($size - 1, int(($x - [microns [$die xMin]]) / [microns [$die dx]] * $size))}]
            set cell_y [expr {min($size - 1, int(($y - [microns [$die yMin]]) / [microns [$die dy]] * $size))}]
            lappend pins_of(cells) [list $x $y $iterm [hilbert_index $size $cell_x $cell_y]]
          }
          $iterm disconnect
        }
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }

    foreach group [lsort [array names pins_of]] {
      if {$group eq "cells"} {
        set clusters [merge_clusters [chunk_points [lsort -integer -index 3 $pins_of(cells)]]]
        set macro ""
      } else {
        set clusters [chunk_points [lsort -real -index 0 [lsort -real -index 1 $pins_of($group)]]]
        set macro [$block findInst $group]
      }
      foreach cluster $clusters {
        set name "tie_${side}_[incr ::tie_count]"
        set inst [odb::dbInst_create $block [master_of $cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm $pin] connect $net
        foreach point $cluster {
          [lindex $point 2] connect $net
        }
        $net setDoNotTouch 1
        set xs [lmap point $cluster { lindex $point 0 }]
        set ys [lmap point $cluster { lindex $point 1 }]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {$macro ne ""} {
          set y [clear_of_macro $macro $y]
        }
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        set largest [expr {max($largest, [llength $cluster])}]
        incr after
      }
    }
  }
  puts "tie cells: $before replaced by $after, largest net $largest pins"
}

# a y in front of a macro's pin edge, clear of its halo
proc clear_of_macro {macro y} {
  set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set bottom [microns [expr {[$box yMin] - [$halo yMin]}]]
  set top [microns [expr {[$box yMax] + [$halo yMax]}]]
  if {abs($y - $bottom) < abs($y - $top)} {
    return [expr {$bottom - $row_height}]
  }
  return $top
}
