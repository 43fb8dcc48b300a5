source [file join [file dirname [info script]] .. flow [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "pse"}] setup.tcl]
source $kit_tcl

set placed_def [setting_from_env PLACE_DEF [file join $build_dir 3_place.def]]
set placed_db [setting_from_env PLACE_DB ""]
set placed_file [expr {$placed_db ne "" ? $placed_db : $placed_def}]
set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}
proc pass {message} {
  puts "ok   $message"
}
foreach file [list $netlist $placed_file] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}

# starting point from the synthesized netlist, every flop as a scan flop
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
foreach lib $kit_libs(slow) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
set scan_master [[ord::get_db] findMaster $kit_scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set start_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
}
foreach register [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {[$master isCore] && [$master findMTerm SCE] eq "NULL"} {
    set start_area [expr {$start_area + $scan_area - [$master getWidth] * [$master getHeight]}]
  }
}

# placed design in a database of its own
# Only one database is open in the router, which alone reads its own
# databases, so the netlist's is cleared before PLACE_DB is read.
if {$placed_db ne ""} {
  ord::clear
  read_db $placed_db
  set placed [ord::get_db]
} else {
  set placed [odb::dbDatabase_create]
  foreach lef [concat [list $kit_tech_lef $kit_cell_lef] $kit_macro_lefs] {
    odb::read_lef $placed $lef
  }
  odb::read_def [$placed getTech] $placed_def
}
set block [[$placed getChip] getBlock]
set tech [$placed getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization and outline
set utilization [expr {100.0 * $start_area / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * $core_utilization}]
set message [format "starting utilization %.2f%% (target %.0f%% +/- 1)" $utilization $target]
if {abs($utilization - $target) > 1.0} {
  fault $message
} else {
  pass $message
}
set ratio [expr {double([$die dx]) / [$die dy]}]
set message [format "outline %.1f x %.1f um, %.3f:1 (target %.1f:1 +/- 2%%)" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio $aspect_ratio]
if {abs($ratio / $aspect_ratio - 1) > 0.02} {
  fault $message
} else {
  pass $message
}

# macros
set keepouts {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fault "macro $name is in $orient, not R0 or MX"
  }
  if {![$inst isFixed]} {
    fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fault "macro $name is off the manufacturing grid"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fault "macro $name has no halo"
    lappend keepouts [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list $name [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set crowded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr crowded] <= 5} {
        fault "cell [$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$crowded == 0} {
  pass "$macro_count macros checked for orientation, core, grid and halo"
} elseif {$crowded > 5} {
  fault "[expr {$crowded - 5}] more cells lie in macro halos"
}

# unplaced cells
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fault "$unplaced instances are not placed"
}

# port edges
proc port_edge {bterm die} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}
set port_count 0
set top_routing_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  set expected ""
  foreach {edge patterns} $port_edges {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set expected $edge
      }
    }
  }
  set edge [port_edge $bterm $die]
  if {$expected eq ""} {
    fault "port $name has no edge in the settings"
  } elseif {$edge ne $expected} {
    fault "port $name is on the $edge edge, not $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
        fault "port $name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
  incr port_count
}
pass "$port_count ports checked for edge and layer"

# routing layers
if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
  fault "signal routing reaches $max_signal_layer, above Metal5"
} else {
  pass "signal routing $min_signal_layer to $max_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
          fault "supply net [$net getName] has a shape on TopMetal2"
          break
        }
      }
    }
  }
}

# scan chains
# The port that a pin's net comes from, through cells with one connected input
# and through clock gates, with the clock gates on the way. A net that no such
# cell drives ends the trace with no port. Results are kept by net, because
# the unbuffered clock nets of a placed block have thousands of pins.
array set traced {}
proc traced_port {iterm} {
  set start [$iterm getNet]
  if {[info exists ::traced($start)]} {
    return $::traced($start)
  }
  set net $start
  set port ""
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  set ::traced($start) [list $port $gates]
  return $::traced($start)
}

proc clock_port {iterm} {
  return [lindex [traced_port $iterm] 0]
}

# The next element of a chain on a net, through repair buffers: the SCD pin
# of a flop or a scan output port. Functional output ports on the way are
# no chain ends.
proc chain_next {net visited} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
      continue
    }
    set signals {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] || [$other isOutputSignal]} {
        lappend signals $other
      }
    }
    if {[llength $signals] == 2 && [[$inst getMaster] isCore] && [$inst getName] ni $visited} {
      foreach other $signals {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend visited [$inst getName]
          lappend found {*}[chain_next [$other getNet] $visited]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    if {[$master findMTerm SCD] eq "NULL"} {
      fault "flop [$inst getName] ([$master getName]) is not a scan flop"
    } else {
      incr scan_flops
    }
  }
}
set chained 0
array set length_of_clock {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_name "$scan_out_port\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fault "chain $chain has no scan input"
    continue
  }
  set net [$in_port getNet]
  set chain_order($chain) {}
  set length 0
  set wrong_clock 0
  set end ""
  array unset seen
  while {1} {
    set next [chain_next $net {}]
    if {[llength $next] != 1} {
      fault "chain $chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[info exists seen($object)]} {
      fault "chain $chain loops"
      break
    }
    set seen($object) 1
    lappend chain_order($chain) $object
    incr length
    if {[clock_port [$object findITerm CLK]] ne $clock} {
      incr wrong_clock
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$end ne "" && $end ne $out_name} {
    fault "chain $chain ends at port $end, not $out_name"
  }
  if {$wrong_clock} {
    fault "chain $chain holds $wrong_clock flops not on $clock"
  }
  if {$end eq $out_name && !$wrong_clock} {
    pass "chain $chain on $clock: $length flops"
  }
  incr chained $length
  lappend length_of_clock($clock) $length
}
foreach clock [array names length_of_clock] {
  set lengths [lsort -integer $length_of_clock($clock)]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fault "chains on $clock are not balanced: lengths $lengths"
  }
}
if {$chained != $scan_flops} {
  fault "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}

# capture groups of the 512x64 SRAMs
# Their registers are clocked late for useful skew, so each group must be one
# run of one chain: every hop into it from an earlier register needs hold delay.
proc buffer_nets {inst} {
  if {![[$inst getMaster] isCore]} {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [list [[lindex $inputs 0] getNet] [[lindex $outputs 0] getNet]]
}

proc data_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    set nets [buffer_nets $inst]
    if {$nets ne "" && [lindex $nets 1] ne "NULL" && $depth < 16} {
      lappend found {*}[data_registers [lindex $nets 1] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [$driver getInst]
    }
    set nets [buffer_nets [$driver getInst]]
    if {$nets eq ""} {
      return ""
    }
    set net [lindex $nets 0]
  }
  return ""
}

set capture_macro RM_IHPSG13_1P_512x64_c2_bm_bist
array set sources_of_gate {}
set capture_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $capture_macro} {
    continue
  }
  incr capture_macros
  set gates {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![string match "*DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach register [data_registers [$iterm getNet] 0] {
      set gate [clock_gate $register]
      if {$gate ne ""} {
        lappend gates [$gate getName]
      }
    }
  }
  if {[llength $gates] == 0} {
    fault "read data of [$inst getName] reaches no clock-gated register"
  }
  foreach gate [lsort -unique $gates] {
    lappend sources_of_gate($gate) [$inst getName]
  }
}
if {$capture_macros == 0} {
  fault "no $capture_macro in the design"
}

array set group_of {}
array set group_members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set gate [clock_gate $inst]
  if {$gate ne "" && [info exists sources_of_gate([$gate getName])]} {
    set group_of([$inst getName]) [$gate getName]
    incr group_members([$gate getName])
  }
}

array set group_chains {}
array set group_runs {}
array set group_hops {}
array set group_placed {}
foreach chain [array names chain_order] {
  set previous "scan input"
  foreach inst $chain_order($chain) {
    set name [$inst getName]
    set group [expr {[info exists group_of($name)] ? $group_of($name) : ""}]
    if {$group ne ""} {
      lappend group_chains($group) $chain
      incr group_placed($group)
      if {$group ne $previous} {
        incr group_runs($group)
        if {$previous ne "scan input"} {
          incr group_hops($group)
        }
      }
    }
    set previous $group
  }
}
foreach gate [lsort [array names sources_of_gate]] {
  set chains [expr {[info exists group_chains($gate)] ? [lsort -unique -integer $group_chains($gate)] : {}}]
  set runs [expr {[info exists group_runs($gate)] ? $group_runs($gate) : 0}]
  set placed [expr {[info exists group_placed($gate)] ? $group_placed($gate) : 0}]
  set hops [expr {[info exists group_hops($gate)] ? $group_hops($gate) : 0}]
  set count [expr {[info exists group_members($gate)] ? $group_members($gate) : 0}]
  set message "capture group $gate ([join [lsort $sources_of_gate($gate)] {, }]): $count flops on chain [join $chains {, }],\
    $runs [expr {$runs == 1 ? "entry" : "entries"}], $hops from other registers"
  if {[llength $chains] != 1 || $runs != 1 || $placed != $count} {
    fault $message
  } else {
    pass $message
  }
}

source [file join [file dirname [info script]] spare_targets.tcl]

if {$faults} {
  puts "placement targets: $faults faults"
  exit 1
}
puts "placement targets: all met"
