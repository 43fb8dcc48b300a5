source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
source [file join $flow_lib_dir scan.tcl]
source [file join $flow_lib_dir spares.tcl]

open_stage 2_floorplan {slow fast}
read_sdc $sdc_func
model_clock_plan
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $kit_dont_use

# first placement, for the chain order
global_placement -density $place_density
assign_spare_clocks
scan_stitch

# registers behind their macro's inputs
# The placer draws some registers that drive an SRAM's inputs towards their
# loads' loads behind the macro, and the global route's estimate of a net
# round or over a macro can be millimetres off the router's. Each such
# register joins the band in front of the macro's pins, unless it drives a
# second macro.
proc input_registers {macro} {
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
      set inst [$driver getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {[get_property $cell is_sequential]} {
        dict set registers [$inst getName] $inst
        break
      }
      if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        break
      }
      set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
    }
  }
  return [dict values $registers]
}

set block [ord::get_db_block]
set owners [dict create]
set bands {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach region [$block getRegions] {
    set band [lindex [$region getBoundaries] 0]
    if {[$band xMin] < [$box xMin] || [$band xMax] > [$box xMax]} {
      continue
    }
    set front [expr {[$band yMin] >= [$box yMax] ? "north" : ([$band yMax] <= [$box yMin] ? "south" : "")}]
    set gap [expr {$front eq "north" ? [$band yMin] - [$box yMax] : [$box yMin] - [$band yMax]}]
    if {$front ne "" && $gap < [dbu 50]} {
      lappend bands [list $macro $region $front]
      foreach inst [input_registers $macro] {
        dict lappend owners [$inst getName] $macro
      }
    }
  }
}
set moved 0
foreach entry $bands {
  lassign $entry macro region front
  set box [$macro getBBox]
  set group [lindex [$region getGroups] 0]
  foreach inst [input_registers $macro] {
    if {[llength [dict get $owners [$inst getName]]] > 1 || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [box_centre [list $inst]] x y
    if {($front eq "north" && $y < [microns [$box yMin]]) || ($front eq "south" && $y > [microns [$box yMax]])} {
      $group addInst $inst
      incr moved
    }
  }
}
puts "input registers behind their macro: $moved joined the band in front of its pins"

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density
pull_into_spare_reach

# one tie cell for each cluster of placed loads
share_tie_cells
estimate_parasitics -placement

# every switching port gets a buffer of its own, which sign-off asks for
buffer_ports
repair_design

# Setup repair here only sizes and buffers: swapped pins on the arithmetic
# cones kept the equivalence proof of the placed netlist running for over
# half an hour, against under a minute without them.
repair_setup placement -setup_margin $place_setup_margin -skip_pin_swap

detailed_placement
check_placement
save_stage 3_place
