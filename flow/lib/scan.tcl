proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc signal_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

proc is_scan_flop {master} {
  return [expr {[$master isCore] && [$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}]
}

proc clock_iterm {inst} {
  foreach pin {CLK A_CLK GATE GATE_N} {
    set iterm [signal_iterm $inst $pin]
    if {$iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock port that reaches a clock pin, through clock gates, buffers and
# inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[signal_iterm $inst CLK] getNet]
      continue
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc clock_bit {clock} {
  set index [lsearch -exact $::domain_clocks $clock]
  if {$index < 0} {
    lappend ::domain_clocks $clock
    set index [expr {[llength $::domain_clocks] - 1}]
  }
  return [expr {2 << $index}]
}

proc port_domain {name} {
  set base [regsub {\[\d+\]$} $name ""]
  if {[lsearch -exact $::asynchronous_ports $base] >= 0} {
    return 1
  }
  foreach {clock patterns} $::port_clocks {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return [clock_bit $clock]
      }
    }
  }
  return 0
}

proc sequential_domain {inst} {
  set clock_pin [clock_iterm $inst]
  if {$clock_pin eq ""} {
    return ""
  }
  set clock [clock_port $clock_pin]
  if {$clock eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  return [clock_bit $clock]
}

# Domains that a net's value comes from: bit 0 for an asynchronous port and one
# bit for each clock. Constants and static ports give 0.
proc net_domains {net} {
  set id [$net getId]
  if {[info exists ::net_domain($id)]} {
    return $::net_domain($id)
  }
  set ::net_domain($id) 0
  set domains 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domains [expr {$domains | [port_domain [$bterm getName]]}]
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set sequential [sequential_domain $inst]
    if {$sequential ne ""} {
      set domains [expr {$domains | $sequential}]
    } else {
      foreach iterm [input_iterms $inst] {
        set domains [expr {$domains | [net_domains [$iterm getNet]]}]
      }
    }
  }
  set ::net_domain($id) $domains
  return $domains
}

# A synchronizer's first stage takes D from another domain or an asynchronous
# port, or holds a constant D behind an asynchronous reset.
proc is_first_stage {inst own_bit} {
  set data [signal_iterm $inst D]
  set domains [expr {[$data getNet] eq "NULL" ? 0 : [net_domains [$data getNet]]}]
  if {$domains & ~$own_bit} {
    return 1
  }
  set reset [signal_iterm $inst RESET_B]
  if {$domains == 0 && $reset ne "" && [$reset getNet] ne "NULL"} {
    return [expr {[net_domains [$reset getNet]] & 1}]
  }
  return 0
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc tie_net {side} {
  set block [ord::get_db_block]
  set cell [lindex [set ::kit_tie_$side] 0]
  set pin [lindex [set ::kit_tie_$side] 1]
  set name "scan_tie_${side}_[incr ::scan_tie_count]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  return $net
}

proc remove_idle_ties {} {
  set removed 0
  foreach side {hi lo} {
    set cell [lindex [set ::kit_tie_$side] 0]
    set pin [lindex [set ::kit_tie_$side] 1]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $cell} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }
  return $removed
}

# Every flop becomes the kit's scan flop under its own name. Flops without a
# reset keep RESET_B tied high, and SCE goes to the scan enable port.
proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::kit_scan_flop]
  set enable [port_net $::scan_enable_port]
  set flops {}
  foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isCore]} {
      lappend flops $inst
    }
  }
  set swapped 0
  set kept 0
  foreach inst $flops {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      connect_pin $inst SCE $enable
      incr kept
      continue
    }
    array unset pin_net
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[lsearch -exact {CLK D RESET_B Q Q_N} $pin] < 0} {
        error "[$inst getName] ([$master getName]) has pin $pin, which $::kit_scan_flop lacks"
      }
      set pin_net($pin) [$iterm getNet]
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    foreach pin {CLK D Q} {
      if {[info exists pin_net($pin)]} {
        connect_pin $flop $pin $pin_net($pin)
      }
    }
    if {[info exists pin_net(RESET_B)]} {
      connect_pin $flop RESET_B $pin_net(RESET_B)
    } else {
      connect_pin $flop RESET_B [tie_net hi]
    }
    if {[info exists pin_net(Q_N)]} {
      if {![info exists pin_net(Q)]} {
        set pin_net(Q) [odb::dbNet_create $block ${name}_q]
        connect_pin $flop Q $pin_net(Q)
      }
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::inverter_cell] ${name}_qn]
      connect_pin $inverter A $pin_net(Q)
      connect_pin $inverter Y $pin_net(Q_N)
    }
    connect_pin $flop SCE $enable
    incr swapped
  }
  puts "scan swap: $swapped flops swapped to $::kit_scan_flop, $kept already scan flops"
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc clock_gate_of {inst} {
  set net [[signal_iterm $inst CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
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

# Capture groups: the flops behind each clock gate that clocks a register
# capturing the read data of a macro of the master. Gives each gate's name
# with the macros that it captures from.
proc capture_groups {master} {
  set sources [dict create]
  dict for {macro registers} [sram_capture_registers $master] {
    set gates {}
    foreach register $registers {
      set gate [clock_gate_of $register]
      if {$gate ne ""} {
        lappend gates [$gate getName]
      }
    }
    if {[llength $gates] == 0} {
      error "read data of [$macro getName] reaches no clock-gated register"
    }
    foreach gate [lsort -unique $gates] {
      dict lappend sources $gate [$macro getName]
    }
  }
  if {[dict size $sources] == 0} {
    error "no $master in the design"
  }
  return $sources
}

# Cuts an order of flops into count chains whose lengths differ by at most
# one. A run of equal tags other than "" is a capture group: where a cut falls
# inside one, the group moves wholly to the side that passes fewer single
# flops across the cut, and those flops change chain.
proc cut_chains {ordered tags count clock} {
  set total [llength $ordered]
  for {set part 1} {$part < $count} {incr part} {
    set cut [expr {$part * $total / $count}]
    set gate [lindex $tags $cut]
    if {$gate eq "" || [lindex $tags [expr {$cut - 1}]] ne $gate} {
      continue
    }
    set start $cut
    while {$start > 0 && [lindex $tags [expr {$start - 1}]] eq $gate} {
      incr start -1
    }
    set end $cut
    while {$end < $total && [lindex $tags $end] eq $gate} {
      incr end
    }
    set length [expr {$end - $start}]
    set low [expr {($part - 1) * $total / $count}]
    set high [expr {($part + 1) * $total / $count}]
    set options {}
    set passed [lrange $tags $end [expr {$cut + $length - 1}]]
    if {$cut + $length <= $high && [lsearch -exact -not $passed ""] < 0} {
      lappend options [list [llength $passed] after]
    }
    set passed [lrange $tags [expr {$cut - $length}] [expr {$start - 1}]]
    if {$cut - $length >= $low && [lsearch -exact -not $passed ""] < 0} {
      lappend options [list [llength $passed] before]
    }
    if {[llength $options] == 0} {
      error "capture group $gate ($length flops) can't be moved off the cut at flop $cut on $clock"
    }
    lassign [lindex [lsort -integer -index 0 $options] 0] moved side
    puts "scan stitch: $gate moved $side the cut at flop $cut on $clock,\
      [expr {$moved == 1 ? "1 flop changes" : "$moved flops change"}] chain"
    if {$side eq "after"} {
      set first $start
      set last [expr {$cut + $length - 1}]
      set order [concat [lrange $ordered $end $last] [lrange $ordered $start [expr {$end - 1}]]]
      set order_tags [concat [lrange $tags $end $last] [lrange $tags $start [expr {$end - 1}]]]
    } else {
      set first [expr {$cut - $length}]
      set last [expr {$end - 1}]
      set order [concat [lrange $ordered $start $last] [lrange $ordered $first [expr {$start - 1}]]]
      set order_tags [concat [lrange $tags $start $last] [lrange $tags $first [expr {$start - 1}]]]
    }
    set ordered [lreplace $ordered $first $last {*}$order]
    set tags [lreplace $tags $first $last {*}$order_tags]
  }

  set chains {}
  for {set part 0} {$part < $count} {incr part} {
    lappend chains [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
  return $chains
}

# Chains by location, after a first global placement. The flops of each clock
# are ordered along a Hilbert curve over the die, which starts and ends on the
# south edge beside the scan ports, and cut into chains of equal length.
# The read-data capture registers of the planned macros are clocked later
# than the rest for useful skew, and each hop into them from an earlier
# register needs hold delay in shift. Each capture group is therefore one run
# of one chain, entered once.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set size 1024
  set enable [port_net $::scan_enable_port]
  set ::domain_clocks {}
  array unset ::net_domain

  set group_sources [capture_groups $::planned_macro]
  array set group_of {}

  # flops by clock
  array set flops_of {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    set clock [clock_port [clock_iterm $inst]]
    if {$clock eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set cell_x [expr {min($size - 1, int(double($x - [$die xMin]) / $width * $size))}]
    set cell_y [expr {min($size - 1, int(double($y - [$die yMin]) / $height * $size))}]
    lappend flops_of($clock) [list [hilbert_index $size $cell_x $cell_y] $inst]
    set gate [clock_gate_of $inst]
    if {$gate ne "" && [dict exists $group_sources [$gate getName]]} {
      set group_of($inst) [$gate getName]
    }
  }
  foreach clock [array names flops_of] {
    if {[lsearch -exact $::scan_chain_clocks $clock] < 0} {
      error "[llength $flops_of($clock)] flops on $clock, which has no scan chain"
    }
  }

  # cut into chains
  # A capture group goes in as one block at its members' median on the curve.
  foreach clock [lsort -unique $::scan_chain_clocks] {
    set indexes [lsearch -all -exact $::scan_chain_clocks $clock]
    if {![info exists flops_of($clock)]} {
      error "no flops on $clock for chains $indexes"
    }
    set items {}
    array unset group_flops
    foreach pair $flops_of($clock) {
      set inst [lindex $pair 1]
      if {[info exists group_of($inst)]} {
        lappend group_flops($group_of($inst)) $pair
      } else {
        lappend items [list [lindex $pair 0] [list $inst] ""]
      }
    }
    foreach gate [array names group_flops] {
      set sorted [lsort -integer -index 0 $group_flops($gate)]
      set insts {}
      foreach pair $sorted {
        lappend insts [lindex $pair 1]
      }
      lappend items [list [lindex $sorted [expr {[llength $sorted] / 2}] 0] $insts $gate]
    }
    set ordered {}
    set tags {}
    foreach item [lsort -integer -index 0 $items] {
      foreach inst [lindex $item 1] {
        lappend ordered $inst
        lappend tags [lindex $item 2]
      }
    }
    set chains [cut_chains $ordered $tags [llength $indexes] $clock]
    foreach chain $indexes part_members $chains {
      set members($chain) $part_members
    }
  }

  # A chain must not end on a synchronizer's first stage, nor on a flop that
  # drives a port: the last flop that is neither, and is not inside a capture
  # group, is moved to the end.
  set first_stages 0
  foreach chain [array names members] {
    set own_bit [clock_bit [lindex $::scan_chain_clocks $chain]]
    foreach inst $members($chain) {
      incr first_stages [is_first_stage $inst $own_bit]
    }
  }
  puts "scan stitch: $first_stages flops take D from another domain or an asynchronous port"
  foreach chain [lsort -integer [array names members]] {
    set clock [lindex $::scan_chain_clocks $chain]
    set own_bit [clock_bit $clock]
    set list $members($chain)
    for {set last [expr {[llength $list] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $list $last]
      set q [[signal_iterm $inst Q] getNet]
      set drives_port [expr {$q ne "NULL" && [llength [$q getBTerms]] > 0}]
      set movable [expr {$last == [llength $list] - 1 || ![info exists group_of($inst)]}]
      if {![is_first_stage $inst $own_bit] && !$drives_port && $movable} {
        break
      }
    }
    if {$last < 0} {
      error "chain $chain has no flop that may end it"
    }
    set members($chain) [concat [lreplace $list $last $last] [list [lindex $list $last]]]
  }

  # capture group runs
  array set runs_of {}
  set hops 0
  foreach chain [lsort -integer [array names members]] {
    set previous ""
    set position 0
    foreach inst $members($chain) {
      incr position
      set gate [expr {[info exists group_of($inst)] ? $group_of($inst) : ""}]
      if {$gate ne "" && $gate ne $previous} {
        lappend runs_of($gate) [list $chain $position $position]
        if {$position > 1} {
          incr hops
        }
      } elseif {$gate ne ""} {
        lset runs_of($gate) end 2 $position
      }
      set previous $gate
    }
  }
  dict for {gate sources} $group_sources {
    if {![info exists runs_of($gate)]} {
      error "capture group $gate is on no chain"
    }
    set flops 0
    foreach {inst group} [array get group_of] {
      incr flops [expr {$group eq $gate}]
    }
    if {[llength $runs_of($gate)] != 1} {
      error "capture group $gate is split into [llength $runs_of($gate)] runs"
    }
    lassign [lindex $runs_of($gate) 0] chain first last
    puts "scan group $gate ([join $sources {, }]): $flops flops on chain $chain, positions $first to $last"
  }
  puts "scan stitch: $hops hops into capture groups from other registers"

  # wire the chains
  foreach chain [lsort -integer [array names members]] {
    set previous [port_net "$::scan_in_port\[$chain\]"]
    foreach inst $members($chain) {
      connect_pin $inst SCD $previous
      set q_iterm [signal_iterm $inst Q]
      set previous [$q_iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $q_iterm connect $previous
      }
    }

    # scan_out takes over the last flop's Q net, which drops the tie and the
    # buffer that synthesis put in front of the port
    set out_net [port_net "$::scan_out_port\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[buffer_nets $inst] ne ""} {
        odb::dbInst_destroy $inst
      }
    }
    foreach iterm [$previous getITerms] {
      $iterm disconnect
      $iterm connect $out_net
    }
    odb::dbNet_destroy $previous
    puts [format "scan chain %d on %s: %d flops, ends at %s" $chain [lindex $::scan_chain_clocks $chain] \
      [llength $members($chain)] [[lindex $members($chain) end] getName]]
  }

  # clock gates open in shift
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      connect_pin $inst SCE $enable
      incr gates
    }
  }
  puts "scan enable on $gates clock gates, [remove_idle_ties] idle tie cells removed"
}
