proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [setting KIT_TCL [file join $project_root build kit kit.tcl]]
set design [setting CLOCK_DESIGN ""]
set sdc [setting CLOCK_SDC [file join $project_root constraints pse_func.sdc]]
set spef [setting CLOCK_SPEF ""]
set rules [setting CLOCK_RULES ""]
set clocks [setting CLOCK_NAMES {core_clk reg_clk}]
set corners [setting CLOCK_CORNERS {slow typ fast}]
set max_insertion [setting CLOCK_MAX_INSERTION 2.7]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
if {$design eq "" || ![file exists $design]} {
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
read_def $design
set ::clock_tree_built 1
read_sdc $sdc
source $kit_rc_tcl

# parasitics
# A SPEF name holds CORNER where the corner's name goes. Without one, a routed
# layout is extracted with the given rules, and a placed one estimated.
if {$spef ne ""} {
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
foreach pin [all_registers -edge_triggered -clock_pins] {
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

if {$failures} {
  puts "clock tree: $failures of [expr {[llength $clocks] * [llength $corners]}] over the limits"
  exit 1
}
puts "clock tree: insertion within $max_insertion ns and skew within $max_skew ns at every corner"
