proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [setting KIT_TCL [file join $project_root build kit kit.tcl]]
set design [setting CLOCK_DESIGN ""]
set netlist [setting CLOCK_NETLIST ""]
set top [setting CLOCK_TOP ""]
set sdc [setting CLOCK_SDC [file join $project_root constraints pse_func.sdc]]
set spef [setting CLOCK_SPEF ""]
set rules [setting CLOCK_RULES ""]
set clocks [setting CLOCK_NAMES {core_clk reg_clk}]
set corners [setting CLOCK_CORNERS {slow typ fast}]
set max_insertion [setting CLOCK_MAX_INSERTION 2.7]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
set report [setting CLOCK_REPORT [file join [pwd] clock_tree]]
if {$netlist ne ""} {
  if {![file exists $netlist] || $top eq ""} {
    puts "FAIL no netlist to read: CLOCK_NETLIST is '$netlist', CLOCK_TOP is '$top'"
    exit 1
  }
  set design $netlist
} elseif {$design eq "" || ![file exists $design]} {
  puts "FAIL no layout to read: CLOCK_DESIGN is '$design'"
  exit 1
}

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
if {$netlist ne ""} {
  read_verilog $netlist
  link_design $top
} else {
  read_def $design
}
set ::clock_tree_built 1
read_sdc $sdc
source $kit_rc_tcl

# parasitics
# A SPEF name holds CORNER where the corner's name goes. Without one, a routed
# layout is extracted with the given rules, and a placed one estimated.
if {$netlist ne ""} {
  set parasitics "no parasitics"
} elseif {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $spef]
  }
  set parasitics "spef"
} elseif {$rules ne ""} {
  extract_parasitics -ext_model_file $rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# arrivals of the rising edge at every register and macro clock pin
# A path's tag names its corner and clock, and the sink's arrival is taken
# midway between its early and late arrival.
sta::worst_slack_cmd max
set arrivals {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set macro_pins [get_full_name $pin] 1
  }
  foreach vertex [$pin vertices] {
    foreach min_max {min max} {
      set paths [$vertex path_iterator rise $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ (\S+) \^(min|max) (\S+) \^ \(clock} [$path tag] -> corner side clock]} {
          continue
        }
        if {$clock ni $clocks || $corner ni $corners} {
          continue
        }
        dict set arrivals $clock $corner [get_full_name $pin] $side [$path arrival]
      }
      $paths finish
    }
  }
}

proc nanoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set leads {}

puts [format "clock tree of %s (%s)" [file tail $design] $parasitics]
puts [format "%-10s %-6s %6s %10s %8s %8s %8s  %s" clock corner sinks insertion earliest latest skew verdict]
set failures 0
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $arrivals $clock $corner]} {
      puts [format "%-10s %-6s %6s  no arrivals found" $clock $corner 0]
      incr failures
      continue
    }
    set times {}
    set earliest ""
    set latest ""
    dict for {pin sides} [dict get $arrivals $clock $corner] {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        continue
      }
      set time [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
      lappend times $time
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
        set first $pin
      }
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set last $pin
      }
    }
    set insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]

    # SRAM clock pins against the latest register
    set register_latest ""
    set macro_times {}
    dict for {pin sides} [dict get $arrivals $clock $corner] {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        continue
      }
      set time [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
      if {[dict exists $macro_pins $pin]} {
        lappend macro_times $time
      } elseif {$register_latest eq "" || $time > $register_latest} {
        set register_latest $time
      }
    }
    if {[llength $macro_times] && $register_latest ne ""} {
      lappend leads [format "%s %s: %d SRAM clock pins lead the latest register by %s to %s ns" $clock $corner \
        [llength $macro_times] [nanoseconds [expr {$register_latest - [tcl::mathfunc::max {*}$macro_times]}]] \
        [nanoseconds [expr {$register_latest - [tcl::mathfunc::min {*}$macro_times]}]]]
    }
    set verdict ok
    if {$insertion * 1e9 > $max_insertion || $skew * 1e9 > $max_skew} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-10s %-6s %6d %10s %8s %8s %8s  %s" $clock $corner [llength $times] [nanoseconds $insertion] \
      [nanoseconds $earliest] [nanoseconds $latest] [nanoseconds $skew] $verdict]
    if {$verdict eq "FAIL"} {
      puts "FAIL $clock at $corner: insertion [nanoseconds $insertion] ns (limit $max_insertion),\
        skew [nanoseconds $skew] ns (limit $max_skew) from $first to $last"
    }
  }
}

foreach line $leads {
  puts $line
}

# cells of the clock networks
# The kit marks its clock gates dont_use, but the RTL places them behind a
# wrapper for the clock gating that the requirements ask for, so a gate met
# on its clock pin is allowed besides the kit clock list.
set gate_masters [list $kit_clock_gate]
foreach lib $kit_libs([lindex $corners 0]) {
  set handle [open $lib]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[string match *clock_gating_integrated_cell* $line] && $cell ni $gate_masters} {
      lappend gate_masters $cell
    }
  }
  close $handle
}

proc net_loads {net} {
  set loads {}
  set ports 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} {
      if {[$pin is_load]} {
        incr ports
      }
    } elseif {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return [list $loads $ports]
}

proc output_nets {instance} {
  set nets {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [$pin net] ni {"" NULL}} {
      lappend nets [$pin net]
    }
  }
  $pins finish
  return $nets
}

proc port_is {port property} {
  return [expr {$port ni {"" NULL} && [get_property $port $property]}]
}

# trace from each port
# Buffers and inverters are known by their Liberty function and every one of
# them is traced through, on the list or not, to find what it feeds.
set problems {}
foreach clock $clocks {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    lappend problems "$clock is no port of the design"
    continue
  }
  set port_net [[[sta::get_port_pin $port] term] net]
  if {$port_net in {"" NULL}} {
    lappend problems "port $clock drives no net"
    continue
  }
  set members($clock) {}
  set pending [list [list $port_net ""]]
  while {[llength $pending]} {
    set pending [lassign $pending next]
    lassign $next net driver
    lassign [net_loads $net] loads ports
    if {$driver ne ""} {
      set only_load($driver) [expr {[llength $loads] == 1 && $ports == 0 ? [lindex $loads 0] : ""}]
    }
    foreach pin $loads {
      set instance [$pin instance]
      set name [get_full_name $instance]
      if {[info exists kind($name)]} {
        continue
      }
      set cell [$instance liberty_cell]
      set master [get_name [$instance cell]]
      set port [$pin liberty_port]
      set feeder($name) $driver
      set feed_net($name) $net
      set entry($name) $pin
      set master_of($name) $master
      set only_load($name) ""
      lappend members($clock) $name
      set clock_of($name) $clock
      if {[port_is $port is_register_clock] || ($cell ni {"" NULL} && [get_property $cell is_memory]
          && [port_is $port is_clock])} {
        set kind($name) [expr {$cell ni {"" NULL} && [get_property $cell is_memory] ? "SRAM" : "register"}]
      } elseif {$master in $gate_masters && [port_is $port is_clock]} {
        set kind($name) gate
        foreach output [output_nets $instance] {
          lappend pending [list $output $name]
        }
      } elseif {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])} {
        set kind($name) [expr {$master in $kit_clock_cells ? "listed" : "offender"}]
        set buffer($name) 1
        set inverts($name) [$cell is_inverter]
        foreach output [output_nets $instance] {
          lappend pending [list $output $name]
        }
      } else {
        set kind($name) offender
      }
    }
  }
}

proc in_run {name} {
  return [expr {[info exists ::buffer($name)] && $::only_load($name) ne ""}]
}

proc load_name {name} {
  return [get_full_name [$::only_load($name) instance]]
}

# unit of a cell: itself, or what its run of single loads ends at
proc unit_of {name} {
  set steps 0
  while {[in_run $name] && [incr steps] < 100000} {
    set name [load_name $name]
  }
  return $name
}

proc late_arrival {pin corner clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> tag_corner tag_clock]
            && $tag_corner eq $corner && $tag_clock eq $clock} {
          set arrival [$path arrival]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        }
      }
      $paths finish
    }
  }
  return $latest
}

# a run without arrivals has a delay of -1 and fails the check
proc delay_text {delay} {
  if {$delay eq "" || $delay < 0} {
    return -
  }
  return [nanoseconds $delay]
}

proc count_of {count word} {
  return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

proc counts_text {counts} {
  set parts {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] {
    lappend parts "$key $count"
  }
  return [join $parts ", "]
}

# read capture of the large SRAMs
# The capture registers are those whose D pins an SRAM output reaches through
# buffers and inverters. Their common clock node is the deepest cell that
# drives the SRAM and all of them, and every arrival is the midpoint taken
# for the lead lines above.
set capture_macros [setting CLOCK_CAPTURE_MACROS RM_IHPSG13_1P_512x64_c2_bm_bist]
set derate [setting CLOCK_DERATE 0.05]

proc capture_registers {instance clock} {
  set found {}
  set seen {}
  set pending [output_nets $instance]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [lindex [net_loads $net] 0] {
      set load [$pin instance]
      set name [get_full_name $load]
      set cell [$load liberty_cell]
      if {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])} {
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend pending {*}[output_nets $load]
        }
      } elseif {[get_name [$pin port]] eq "D" && [info exists ::kind($name)] && $::kind($name) eq "register"
          && $::clock_of($name) eq $clock} {
        dict set found $name 1
      }
    }
  }
  return [lsort [dict keys $found]]
}

# clock cells above a sink, nearest first
proc drivers_above {name} {
  set chain {}
  while {$::feeder($name) ne "" && [llength $chain] < 100000} {
    set name $::feeder($name)
    lappend chain $name
  }
  return $chain
}

proc net_driver {net} {
  set driver ""
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}

proc inversions {cells} {
  set count 0
  foreach cell $cells {
    if {[info exists ::inverts($cell)] && $::inverts($cell)} {
      incr count
    }
  }
  return $count
}

proc sink_arrival {clock corner pin} {
  if {![dict exists $::arrivals $clock $corner $pin min] || ![dict exists $::arrivals $clock $corner $pin max]} {
    return ""
  }
  return [expr {([dict get $::arrivals $clock $corner $pin min] + [dict get $::arrivals $clock $corner $pin max]) / 2}]
}

# midpoint at a clock node, on the transition that becomes the sink's rising edge
proc node_arrival {pin corner clock inverted} {
  set transition [expr {$inverted % 2 ? "fall" : "rise"}]
  foreach vertex [$pin vertices] {
    foreach min_max {min max} {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> tag_corner tag_clock]
            && $tag_corner eq $corner && $tag_clock eq $clock} {
          set side($min_max) [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![info exists side(min)] || ![info exists side(max)]} {
    return ""
  }
  return [expr {($side(min) + $side(max)) / 2}]
}

# capture groups and common nodes
set captures {}
set capture_srams {}
foreach pattern $capture_macros {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *] {
    set name [get_full_name $instance]
    if {[dict exists $capture_srams $name]} {
      continue
    }
    dict set capture_srams $name 1
    if {![info exists kind($name)] || $kind($name) ne "SRAM"} {
      lappend problems "$name ([get_name [$instance cell]]) has no clock pin on a traced clock network"
      continue
    }
    set clock $clock_of($name)
    set registers [capture_registers $instance $clock]
    if {![llength $registers]} {
      lappend problems "$clock: $name drives no capture register, so its lead can't be reported"
      continue
    }
    set above [drivers_above $name]
    set position {}
    for {set index 0} {$index < [llength $above]} {incr index} {
      dict set position [lindex $above $index] $index
    }
    set depth 0
    foreach register $registers {
      set meet [llength $above]
      foreach driver [drivers_above $register] {
        if {[dict exists $position $driver]} {
          set meet [dict get $position $driver]
          break
        }
      }
      set depth [expr {max($depth, $meet)}]
    }
    set node [lindex $above $depth]
    set child [expr {$depth ? [lindex $above [expr {$depth - 1}]] : $name}]
    set node_pin [net_driver $feed_net($child)]
    if {$node_pin eq ""} {
      lappend problems "$clock: no driver found for the clock node above $name"
      continue
    }
    set below {}
    foreach register $registers {
      set chain [drivers_above $register]
      set cut [lsearch -exact $chain $node]
      lappend below $register [inversions [expr {$cut < 0 ? $chain : [lrange $chain 0 [expr {$cut - 1}]]}]]
    }
    dict set captures $name [dict create clock $clock registers $registers below $below node $node node_pin $node_pin \
      inverted [inversions [lrange $above 0 [expr {$depth - 1}]]]]
  }
}

# leads on the capture registers
set capture_rows {}
if {![dict size $capture_srams]} {
  puts "no instance of [join $capture_macros " or "], so no capture leads"
}
foreach clock $clocks {
  foreach corner $corners {
    foreach name [lsort [dict keys $captures]] {
      set capture [dict get $captures $name]
      if {[dict get $capture clock] ne $clock} {
        continue
      }
      set sram_time [sink_arrival $clock $corner [get_full_name $entry($name)]]
      set times {}
      set earliest ""
      foreach register [dict get $capture registers] {
        set time [sink_arrival $clock $corner [get_full_name $entry($register)]]
        if {$time eq ""} {
          set times {}
          break
        }
        lappend times $time
        if {$earliest eq "" || $time < $earliest} {
          set earliest $time
          set first $register
        }
      }
      set node_pin [dict get $capture node_pin]
      if {$sram_time ne "" && [llength $times]} {
        set sram_node [node_arrival $node_pin $corner $clock [dict get $capture inverted]]
        set register_node [node_arrival $node_pin $corner $clock [dict get [dict get $capture below] $first]]
      }
      if {$sram_time eq "" || ![llength $times] || $sram_node eq "" || $register_node eq ""} {
        lappend problems "$clock at $corner: no arrival for $name, its capture registers or their common node"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set sram_path [expr {$sram_time - $sram_node}]
      set register_path [expr {$earliest - $register_node}]
      set cost [expr {$derate * ($sram_path + $register_path)}]
      set node [dict get $capture node]
      set node_text [expr {$node eq "" ? "port $clock" : $node}]
      set lead [expr {$earliest - $sram_time}]
      puts [format "%s %s: %s leads its %s by %s ns (mean %s ns), clock path below %s %s ns to the SRAM and %s ns\
        to the earliest register, derate cost %s ns, worth %s ns" $clock $corner $name \
        [count_of [llength $times] "capture register"] [nanoseconds $lead] [nanoseconds [expr {$mean - $sram_time}]] \
        $node_text [nanoseconds $sram_path] [nanoseconds $register_path] [nanoseconds $cost] \
        [nanoseconds [expr {$lead - $cost}]]]
      lappend capture_rows [list $clock $corner $name [llength $times] [nanoseconds $sram_time] [nanoseconds $earliest] \
        [nanoseconds $lead] [nanoseconds [expr {$mean - $sram_time}]] $first $node_text [nanoseconds $sram_path] \
        [nanoseconds $register_path] [nanoseconds $cost] [nanoseconds [expr {$lead - $cost}]]]
    }
  }
}

set delay_corner slow
if {$delay_corner ni $corners} {
  set delay_corner [lindex $corners 0]
}

puts ""
puts "clock cells of [file tail $design]"
if {$delay_corner ne "slow"} {
  puts "slow corner not loaded: run delays are at $delay_corner"
}
set offender_total 0
set run_rows {}
set offender_rows {}
foreach clock $clocks {
  if {![info exists members($clock)]} {
    continue
  }

  # cells by kind
  set tally [dict create listed 0 offender 0 gate 0 register 0 SRAM 0]
  set offenders {}
  set gates {}
  set fed {}
  foreach name $members($clock) {
    dict incr tally $kind($name)
    if {$kind($name) eq "offender"} {
      dict incr offenders $master_of($name)
      set unit [unit_of $name]
      dict lappend fed $unit $master_of($name)
      lappend offender_rows [list $clock $name $master_of($name) $unit $master_of($unit)]
    } elseif {$kind($name) eq "gate"} {
      dict incr gates $master_of($name)
    }
  }
  puts "$clock: [count_of [dict get $tally listed] cell] on the kit clock list, [dict get $tally offender] off it,\
    [count_of [dict get $tally gate] "clock gate"], [dict get $tally register] register and [dict get $tally SRAM] SRAM clock pins"
  if {[dict get $tally register] + [dict get $tally SRAM] == 0} {
    lappend problems "$clock reaches no register or SRAM clock pin"
  }
  if {[dict size $gates]} {
    puts "$clock: [count_of [dict get $tally gate] "clock gate"] ([join [lsort [dict keys $gates]] ", "]),\
      the stated exception to the kit clock list"
  }

  # offenders by unit
  set count [dict get $tally offender]
  incr offender_total $count
  if {$count} {
    puts "FAIL $clock: [count_of $count cell] off the kit clock list: [counts_text $offenders]"
    set units [lsort -command [list apply {{fed a b} {
      set difference [expr {[llength [dict get $fed $b]] - [llength [dict get $fed $a]]}]
      expr {$difference ? $difference : [string compare $a $b]}
    }} $fed] [dict keys $fed]]
    foreach unit [lrange $units 0 19] {
      set masters {}
      foreach master [dict get $fed $unit] {
        dict incr masters $master
      }
      puts "  [llength [dict get $fed $unit]] at or ahead of $unit ($master_of($unit)): [counts_text $masters]"
    }
    if {[llength $units] > 20} {
      puts "  [expr {[llength $units] - 20}] more units, every one in ${report}_offenders.tsv"
    }
  }

  # runs of single-load buffers and inverters
  set runs 0
  set run_cells {}
  set lengths {}
  foreach name $members($clock) {
    if {![in_run $name] || ($feeder($name) ne "" && [in_run $feeder($name)])} {
      continue
    }
    set cells [list $name]
    while {[in_run [load_name [lindex $cells end]]]} {
      lappend cells [load_name [lindex $cells end]]
    }
    set last_pin $only_load([lindex $cells end])
    set unit [get_full_name [$last_pin instance]]
    set start [late_arrival $entry($name) $delay_corner $clock]
    set end [late_arrival $last_pin $delay_corner $clock]
    if {$start eq "" || $end eq ""} {
      lappend problems "$clock: no arrival at $delay_corner for the run ahead of $unit"
      set delay -1
    } else {
      set delay [expr {$end - $start}]
    }
    set masters {}
    foreach cell $cells {
      lappend masters $master_of($cell)
      dict incr run_cells $master_of($cell)
    }
    incr runs
    dict incr lengths [llength $cells]
    lappend run_rows [list $clock $unit $master_of($unit) [llength $cells] $masters $delay]
  }
  set balance($clock) [tcl::mathop::+ 0 {*}[dict values $run_cells]]
  set histogram {}
  foreach length [lsort -integer [dict keys $lengths]] {
    lappend histogram "[count_of $length cell] [dict get $lengths $length]"
  }
  puts "$clock: [count_of $runs run] of single-load buffers and inverters, [count_of $balance($clock) cell]:\
    [counts_text $run_cells]"
  puts "$clock run lengths: [join $histogram ", "]"
}

# longest runs
set run_rows [lsort -real -decreasing -index 5 $run_rows]
if {[llength $run_rows]} {
  puts "longest runs by delay at $delay_corner"
  puts [format "  %-10s %8s %6s  %s" clock ns cells unit]
  foreach row [lrange $run_rows 0 19] {
    lassign $row clock unit master cells masters delay
    puts [format "  %-10s %8s %6d  %s (%s)" $clock [delay_text $delay] $cells $unit $master]
  }
}

# tables
set handle [open ${report}_offenders.tsv w]
puts $handle [join {clock instance master unit unit_master} \t]
foreach row $offender_rows {
  puts $handle [join $row \t]
}
close $handle
set handle [open ${report}_captures.tsv w]
puts $handle [join {clock corner sram registers sram_ns earliest_ns lead_ns mean_lead_ns earliest_register common_node
  sram_path_ns register_path_ns derate_ns worth_ns} \t]
foreach row $capture_rows {
  puts $handle [join $row \t]
}
close $handle
set handle [open ${report}_runs.tsv w]
puts $handle [join [list clock unit unit_master cells masters delay_${delay_corner}_ns] \t]
foreach row $run_rows {
  lassign $row clock unit master cells masters delay
  puts $handle [join [list $clock $unit $master $cells [join $masters ,] [delay_text $delay]] \t]
}
close $handle

set balance_total 0
set balance_parts {}
foreach clock $clocks {
  if {[info exists balance($clock)]} {
    incr balance_total $balance($clock)
    lappend balance_parts "$clock $balance($clock)"
  }
}
set longest [lindex $run_rows 0]
puts [format "balance cells: %d in %d runs (%s), longest %s ns ahead of %s" $balance_total [llength $run_rows] \
  [join $balance_parts ", "] [delay_text [lindex $longest 5]] \
  [expr {$longest eq "" ? "none" : [lindex $longest 1]}]]

# verdict
foreach problem $problems {
  puts "FAIL $problem"
}
set verdicts {}
if {[llength $problems]} {
  lappend verdicts "[count_of [llength $problems] "tracing problem"]"
}
if {$offender_total} {
  lappend verdicts "[count_of $offender_total cell] off the kit clock list"
} else {
  lappend verdicts "every cell on the kit clock list or a clock gate"
}
if {$failures} {
  lappend verdicts "$failures of [expr {[llength $clocks] * [llength $corners]}] over the insertion or skew limits"
} else {
  lappend verdicts "insertion within $max_insertion ns and skew within $max_skew ns at every corner"
}
puts "clock tree: [join $verdicts "; "]"
if {$failures || $offender_total || [llength $problems]} {
  exit 1
}
