source [file join [file dirname [file normalize [info script]]] cell_models.tcl]

foreach name {KIT_TCL SCAN_DESIGN SCAN_DIR SIM_RUN} {
  if {![info exists ::env($name)]} {
    puts "scan shift: FAIL $name is not set"
    exit 1
  }
}
set design $::env(SCAN_DESIGN)
set work [file normalize $::env(SCAN_DIR)]
set top pse_top
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk reg_clk}
file mkdir $work

proc fail {message} {
  puts "scan shift: FAIL [string map {\\ {}} $message]"
  exit 1
}

# design and netlist
source $::env(KIT_TCL)
read_lef $::kit_tech_lef
read_lef $::kit_cell_lef
foreach lef $::kit_macro_lefs {
  read_lef $lef
}
if {![file exists $design]} {
  fail "$design is missing"
}
if {[file extension $design] eq ".def"} {
  read_def $design
  set netlist [file join $work netlist.v]
  write_verilog $netlist
} else {
  read_verilog $design
  link_design $top
  set netlist [file normalize $design]
}
set block [ord::get_db_block]

set cells [liberty_read [lindex $::kit_libs(typ) 0]]
set pass_cells [liberty_pass_cells $cells]

proc is_scan_flop {master} {
  foreach pin {SCD SCE Q} {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and chain ends that a net reaches through buffers and inverters, each
# with the number of inversions on the way.
proc scan_targets {net parity depth} {
  set targets {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend targets [list port $chain $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $master]} {
      lappend targets [list flop $inst $parity]
    } elseif {[dict exists $::pass_cells [$master getName]] && $depth < 32} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set inverting [dict get $::pass_cells [$master getName]]
        lappend targets {*}[scan_targets $next [expr {$parity ^ $inverting}] [expr {$depth + 1}]]
      }
    }
  }
  return $targets
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  set id [$net getId]
  if {![info exists ::clock_of($id)]} {
    set ::clock_of($id) [trace_clock $net]
  }
  return $::clock_of($id)
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[dict exists $::pass_cells [[$inst getMaster] getName]]} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# chains from the netlist
array set on_chain {}
set plusargs {}
set inverted 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set parity 0
  set flops {}
  while 1 {
    set targets [scan_targets $net $parity 0]
    if {[llength $targets] == 0} {
      fail "chain $chain stops after [llength $flops] flops, at net [$net getName]"
    }
    if {[llength $targets] > 1} {
      fail "chain $chain forks at net [$net getName]"
    }
    lassign [lindex $targets 0] kind target parity
    if {$kind eq "port"} {
      if {$target != $chain} {
        fail "chain $chain ends at scan_out\[$target\]"
      }
      break
    }
    set name [$target getName]
    if {[info exists on_chain($name)]} {
      fail "chain $chain reaches $name a second time"
    }
    set on_chain($name) $chain
    lappend flops $target
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at $name, whose Q is unconnected"
    }
  }

  set clock [lindex $chain_clocks $chain]
  foreach flop $flops {
    set flop_clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      fail "chain $chain holds [$flop getName] on '$flop_clock', not $clock"
    }
  }
  if {[llength $flops] < 2} {
    fail "chain $chain has [llength $flops] flops"
  }
  set inverted [expr {$inverted | ($parity << $chain)}]
  lappend plusargs "+length$chain=[llength $flops]"
  lappend chain_orders "chain $chain: [join [lmap flop $flops { $flop getName }] { }]"
  puts [format "scan chain %d on %s: %d flops%s" $chain $clock [llength $flops] \
    [expr {$parity ? ", inverting" : ""}]]
}
lappend plusargs [format "+inverted=%x" $inverted]
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set file [open $::env(SCAN_ORDER) w]
  puts $file [join $chain_orders "\n"]
  close $file
}

set unchained {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && ![info exists on_chain([$inst getName])]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, among them [lindex $unchained 0]"
}

# simulation
set models [file join $work cells.v]
write_cell_models $cells [list $netlist] $::own_cell_models $models
set list [file join $work sim.f]
set file [open $list w]
set bench [file join [file dirname $checks_dir] tb scan_shift_tb.sv]
puts $file [join [concat [macro_models] [list $netlist $models $bench] $plusargs] "\n"]
close $file

set log [file join $work sim.log]
set status [catch {exec {*}$::env(SIM_RUN) $list > $log 2>@1} result]
if {![file exists $log]} {
  fail "the simulator did not start: $result"
}
set file [open $log]
set lines [split [read $file] "\n"]
close $file
set passed [lsearch -regexp $lines {^scan shift passed}]
foreach line $lines {
  if {[regexp {scan shift} $line]} {
    puts $line
  }
}
if {$status != 0 || $passed < 0} {
  fail "the simulation failed, see $log"
}
puts "scan shift: passed, [llength $chain_clocks] chains of [array size on_chain] flops"
