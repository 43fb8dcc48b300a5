source [file join [file dirname [file normalize [info script]]] cell_models.tcl]

foreach name {KIT_TCL RESET_DESIGN RESET_DIR SIM_RUN} {
  if {![info exists ::env($name)]} {
    puts "reset check: FAIL $name is not set"
    exit 1
  }
}
set design $::env(RESET_DESIGN)
set work [file normalize $::env(RESET_DIR)]
file mkdir $work

proc fail {message} {
  puts "reset check: FAIL $message"
  exit 1
}

if {![file exists $design]} {
  fail "$design is missing"
}
source $::env(KIT_TCL)

# a file list of RTL, or a netlist with models of its cells
if {[file extension $design] eq ".f"} {
  set sources [list -f $design]
  set kind RTL
} else {
  set cells [liberty_read [lindex $::kit_libs(typ) 0]]
  set models [file join $work cells.v]
  set modelled [write_cell_models $cells [list $design] $::own_cell_models $models]
  set sources [list $design $models]
  set kind "netlist, [llength $modelled] cells from Liberty"
}

set list [file join $work sim.f]
set file [open $list w]
set bench [file join [file dirname $checks_dir] tb reset_x_tb.sv]
if {[info exists ::env(RESET_BENCH)] && $::env(RESET_BENCH) ne ""} {
  set bench $::env(RESET_BENCH)
}
puts $file [join [concat [macro_models] $sources [list $bench]] "\n"]
close $file

# simulation
set log [file join $work sim.log]
set status [catch {exec {*}$::env(SIM_RUN) $list > $log 2>@1} result]
if {![file exists $log]} {
  fail "the simulator did not start: $result"
}
set file [open $log]
set lines [split [read $file] "\n"]
close $file
set passed [lsearch -regexp $lines {^reset check passed}]
foreach line $lines {
  if {[regexp {reset check} $line]} {
    puts $line
  }
}
if {$status != 0 || $passed < 0} {
  fail "$design ($kind): the simulation failed, see $log"
}
puts "reset check: passed on $design ($kind)"
