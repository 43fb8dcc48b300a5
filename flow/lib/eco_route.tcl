source [file join [file dirname [info script]] common.tcl]
source $::env(ECO_CHANGES)
set started [clock seconds]
set report_dir [file join $build_dir reports]

# A scratch session from the edited DEF, in which every net that the ECO
# leaves alone is special, with its shapes as special wires, so that the
# router can neither move nor reroute it. Only the changed nets are routed,
# on Metal2 and Metal3 with vias down to the pins, and their wiring goes to a
# DEF of its own for the splice.
read_physical_views
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

proc hold_as_special {net {left_out ""}} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } elseif {[list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $left_out} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# the wire segment of a net on Metal2 or Metal3 nearest a point, at least
# 2 um long so that the router finds access along it
proc nearest_segment {net x y} {
  set best ""
  set found ""
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} {
      continue
    }
    if {max([$shape getDX], [$shape getDY]) < [dbu 2.0]} {
      continue
    }
    set dx [expr {max(0, max([$shape xMin] - $x, $x - [$shape xMax]))}]
    set dy [expr {max(0, max([$shape yMin] - $y, $y - [$shape yMax]))}]
    if {$best eq "" || $dx + $dy < $best} {
      set best [expr {$dx + $dy}]
      set found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [list $found $best]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set changed [concat $eco_new_nets $eco_rerouted_nets]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wiring"
  }
  set routed($name) 1
}

# A tapped net keeps its wiring. Its new loads form a branch net whose other
# end is a pin placed on the net's own wire segment nearest the first load;
# that segment is left out of the held wiring, so the branch lands on it. Pins
# of cells are too small to take a second via beside the held one.
set branches {}
set count 0
foreach tap $eco_taps {
  lassign $tap name loads
  set net [$block findNet $name]
  set new {}
  foreach load $loads {
    lappend new [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
  }
  lassign [centre [lindex $new 0]] x0 y0
  lassign [nearest_segment $net $x0 $y0] segment best
  set branch [odb::dbNet_create $block eco_branch_[incr count]]
  if {$segment ne ""} {
    hold_as_special $net $segment
    set bterm [odb::dbBTerm_create $branch eco_branch_${count}_joint]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $segment layer x1 y1 x2 y2
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    set joint [format "its %s segment (%.1f, %.1f)-(%.1f, %.1f)" $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  } else {
    # a net without such a segment (a short stub) is joined at its driver
    set anchor [net_driver $net]
    if {$anchor eq "" || $anchor in $new} {
      error "tapped net $name has neither a segment nor a driver to join"
    }
    hold_as_special $net
    lassign [centre $anchor] x y
    set best [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend new $anchor
    set segment [list [[$anchor getInst] getName] [[$anchor getMTerm] getName]]
    set joint "its driver [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
  }
  foreach iterm $new {
    $iterm disconnect
    $iterm connect $branch
  }
  puts [format "eco route: %s joins %s at %s, %.1f um from its first new load" [$branch getName] $name $joint [microns $best]]
  set routed([$branch getName]) 1
  lappend branches [list [$branch getName] $name $segment]
}

# every other net held
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists routed([$net getName])]} {
    continue
  }
  hold_as_special $net
  incr held
}
puts "eco route: $held nets held as special wiring, [array size routed] nets to route"

set_routing_layers -signal Metal2-Metal3
global_route -congestion_report_file [file join $report_dir eco_congestion.rpt]
set_thread_count $router_threads
detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] \
  -bottom_routing_layer Metal2 -top_routing_layer Metal3 -skip_antennas -verbose 1
set_thread_count $threads

# only the routed nets' wiring is wanted from here; the held shapes go, since
# DEF can't write some of them (patches of odd size) as special wiring
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroySWires $net
  }
}

set stream [open [file join $build_dir eco_branches.tcl] w]
puts $stream "set eco_branches {$branches}"
close $stream
write_def [file join $build_dir eco_scratch.def]
puts "eco route: routed in [expr {[clock seconds] - $started}] s"
