source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_lib_dir stage.tcl]
source $::env(ECO_TERMS)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

read_db $::env(ECO_START)
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

# the spares: every gate, the register and its two delay cells from one group
# of the west strip's register area, the only group whose use keeps release
# 1.6's three reaches (Spare cells in the specification)
set eco_group west_14
set eco_prefix eco2_

# the difference, as pins of the group's cells on symbolic nets
set eco_cells {
  or2_0   {A refuse_a B refuse_b X not_refuse}
  o21ai_0 {A1 not_refuse A2 coefficient_address_n B1 keep_n Y next}
  inv_0   {A status_write_n Y status_write}
  nand2_0 {A status_write B write_data_14 Y clear_n}
  nand2_1 {A flag_delayed B clear_n Y keep_n}
  flop_1  {D next RESET_B reset Q flag}
  dly_0   {A flag X flag_delay}
  dly_1   {A flag_delay X flag_delayed}
  a21oi_0 {A1 status_read A2 flag_delayed B1 read_14_old Y read_14_n}
  inv_1   {A read_14_n Y read_14}
  mux2_0  {A0 read_0_old A1 tielo S identifier_read X read_0}
  mux2_1  {A0 read_1_old A1 tiehi S identifier_read X read_1}
}
set eco_functions {
  or2_0   "refusal, inverted (NOR of the refused register's terms)"
  o21ai_0 "COEF_REFUSED next state"
  inv_0   "STATUS write strobe"
  nand2_0 "STATUS bit 14 clear, inverted"
  nand2_1 "COEF_REFUSED hold term, inverted"
  flop_1  "COEF_REFUSED register (STATUS bit 14)"
  dly_0   "COEF_REFUSED hold delay, first"
  dly_1   "COEF_REFUSED hold delay, second"
  a21oi_0 "read data bit 14 with STATUS bit 14, inverted"
  inv_1   "read data bit 14"
  mux2_0  "read data bit 0 without the release 1.6 ID bit"
  mux2_1  "read data bit 1 with the release 1.7 ID bit"
}

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc spare_cell {kind} {
  set inst [[ord::get_db_block] findInst "spare_${::eco_group}_$kind"]
  if {$inst eq "NULL"} {
    fail "spare cell spare_${::eco_group}_$kind is missing"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is missing"
  }
  return $net
}

proc term {name polarity} {
  set candidates [lmap entry $::eco_term($name) { if {[lindex $entry 0] ne $polarity} continue; lindex $entry 1 }]
  if {![llength $candidates]} {
    fail "no $polarity net carries the term $name"
  }
  return [find_net [lindex $candidates 0]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the planned choice, for the placement targets check before any edit
proc write_spares {path} {
  set stream [open $path w]
  puts $stream "cell\tfunction"
  foreach {kind function} $::eco_functions {
    puts $stream "[[spare_cell $kind] getName]\t$function"
  }
  close $stream
}
if {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) ne ""} {
  write_spares $::env(ECO_PLAN)
  puts "eco: planned choice of [expr {[llength $eco_functions] / 2}] spare cells in group $eco_group written"
  exit
}

# nets of the existing terms
set nets(refuse_a) [find_net [lindex $eco_term(refuse_nor) 0]]
set nets(refuse_b) [find_net [lindex $eco_term(refuse_nor) 1]]
set nets(coefficient_address_n) [term coefficient_address -]
set nets(status_write_n) [term status_write -]
set nets(write_data_14) [term write_data_14 +]
set nets(status_read) [term status_read +]
set nets(identifier_read) [term identifier_read +]

# insertion points: read data bits 0 and 1 ahead of their last delay cell,
# so that the ID select reaches D through it, and bit 14 at D
foreach bit {0 1 14} {
  lassign $eco_read_data($bit) register chain
  if {$bit == 14} {
    set nets(read_${bit}_old) [find_net [lindex $chain 0]]
    set moved($bit) [[[ord::get_db_block] findInst [lindex [split $register /] 0]] findITerm D]
  } else {
    set nets(read_${bit}_old) [find_net [lindex $chain 1]]
    set driver [net_driver [find_net [lindex $chain 0]]]
    if {$driver eq "" || [lsearch $kit_hold_cells [[[$driver getInst] getMaster] getName]] < 0} {
      fail "read data bit $bit has no delay cell at its D"
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set moved($bit) $input
  }
  if {[$moved($bit) getNet] ne $nets(read_${bit}_old)} {
    fail "read data bit $bit: [[$moved($bit) getInst] getName]/[[$moved($bit) getMTerm] getName] is not on [$nets(read_${bit}_old) getName]"
  }
}

# ties of the group
set nets(tielo) [[[spare_cell tielo_1] findITerm L_LO] getNet]
set nets(tiehi) [[[spare_cell tiehi_0] findITerm L_HI] getNet]

# the register side's reset: the buffer tree behind refused's RESET_B, and in
# it the leaf nearest the spare register with at most seven loads
set flop [spare_cell flop_1]
set nets(flag) [[$flop findITerm Q] getNet]
set net [[[$block findInst $eco_refused] findITerm RESET_B] getNet]
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || [llength [buffer_nets [$driver getInst]]] == 0} {
    break
  }
  set net [lindex [buffer_nets [$driver getInst]] 0]
}
set reset_root $net
set leaves {}
set pending [list $reset_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set resets 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[llength [buffer_nets $inst]] && [[$inst getMaster] getName] ni $kit_hold_cells} {
      lappend pending [lindex [buffer_nets $inst] 1]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets && $loads <= 7} {
    lappend leaves [list $net [distance [centre $flop] [centre [[net_driver $net] getInst]]]]
  }
}
if {![llength $leaves]} {
  fail "the reset tree behind [$reset_root getName] has no leaf with at most seven loads"
}
set nets(reset) [lindex [lsort -integer -index 1 $leaves] 0 0]
puts [format "eco: reset leaf %s, %.1f um from the register, in the tree of %s (%d leaves with at most seven loads)" \
  [$nets(reset) getName] [microns [lindex [lsort -integer -index 1 $leaves] 0 1]] [$reset_root getName] [llength $leaves]]

foreach name [lsort [array names nets]] {
  puts "eco: net $name = [$nets($name) getName]"
}

# the planned connections
set connections {}
foreach {kind pins} $eco_cells {
  set inst [spare_cell $kind]
  foreach {pin symbol} $pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    lappend connections [list [$inst findITerm $pin] $symbol]
  }
}
foreach bit {0 1 14} {
  lappend connections [list $moved($bit) read_$bit]
}

# nets that the ECO creates
foreach pair $connections {
  set symbol [lindex $pair 1]
  if {![info exists nets($symbol)]} {
    set name $eco_prefix$symbol
    if {[$block findNet $name] ne "NULL"} {
      fail "net $name exists already"
    }
    set nets($symbol) [odb::dbNet_create $block $name]
    set created($name) 1
  }
}

# edits
# dont_touch is cleared on the used spares and on every net they touch, and
# set again on the tie nets afterwards
set used {}
foreach {kind pins} $eco_cells {
  set inst [spare_cell $kind]
  $inst setDoNotTouch 0
  lappend used $inst
}
array set gained {}
array set lost {}
set held {}
foreach pair $connections {
  lassign $pair iterm symbol
  set target $nets($symbol)
  set old [$iterm getNet]
  if {$old eq $target} {
    continue
  }
  foreach net [list $old $target] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    set lost([$old getName]) 1
  }
  $iterm connect $target
  if {![info exists created([$target getName])]} {
    set gained([$target getName]) 1
  }
  lappend gained_pins([$target getName]) $iterm
}
foreach net [lsort -unique $held] {
  if {[string match "spare_*_tie*_net" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set restored [lmap net [lsort -unique $held] { if {![$net isDoNotTouch]} continue; $net getName }]
set cleared [lmap net [lsort -unique $held] { if {[$net isDoNotTouch]} continue; $net getName }]
puts "eco: dont_touch cleared on [llength $used] spare cells, cleared and set again on [join $restored { }], cleared on [expr {[llength $cleared] ? [join $cleared { }] : "no other net"}]"

# the classes of changed nets: new ones, ones that lost a pin (routed again
# whole), and ones that only gained a load (tapped)
set rerouted [lsort [array names lost]]
set tapped [lsort [lmap name [array names gained] { if {[info exists lost($name)]} continue; set name }]]
set fresh [lsort [array names created]]

# no touched net over the fanout limit
set crowded {}
foreach name [concat $rerouted $tapped $fresh] {
  set loads 0
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    lappend crowded "$name ($loads)"
  }
  if {$loads == 0} {
    lappend crowded "$name (no load)"
  }
}
if {[llength $crowded]} {
  fail "touched nets over eight loads or with none: [join $crowded {, }]"
}

# a net routed again whole must have had its wiring on Metal1 to Metal3,
# since its old wires are taken out
set allowed {Metal1 Metal2 Metal3}
foreach name $rerouted {
  set wire [[find_net $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$layer ni $allowed} {
      fail "$name is routed again whole, but has wiring on $layer"
    }
  }
  odb::dbWire_destroy $wire
}

puts "eco: [llength $used] spare cells used in group $eco_group, [llength $fresh] new nets, [llength $rerouted] nets routed again, [llength $tapped] nets tapped"
puts "eco: new nets [join $fresh { }]"
puts "eco: routed again [join $rerouted { }]"
puts "eco: tapped [join $tapped { }]"

# timing of the new paths on wires estimated from the placement
source $kit_rc_tcl
estimate_parasitics -placement
set endpoints [list [[$flop findITerm D] getName /]]
foreach bit {0 1 14} {
  lappend endpoints "[lindex $eco_read_data($bit) 0]/D"
}
foreach corner {slow fast} {
  report_checks -path_delay min_max -to [get_pins $endpoints] -scene $corner -format end -group_path_count 8 -endpoint_path_count 1
}

# the list of used spares and the changed nets for routing
write_spares [file join $report_dir eco_spares.tsv]
set stream [open [file join $report_dir eco_touched.txt] w]
puts $stream [join [concat $fresh $rerouted $tapped] "\n"]
close $stream
set stream [open [file join $build_dir eco_changes.tcl] w]
puts $stream "set eco_new_nets {$fresh}"
puts $stream "set eco_rerouted_nets {$rerouted}"
set taps {}
foreach name $tapped {
  lappend taps [list $name [lmap iterm $gained_pins($name) { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
puts $stream "set eco_taps {$taps}"
puts $stream "set eco_endpoints {$endpoints}"
close $stream

write_db [file join $build_dir eco_edit.odb]
write_def [file join $build_dir eco_edit.def]
write_verilog -remove_cells $kit_fill_cells [file join $build_dir eco_edit.v]
puts "eco: edit written"
