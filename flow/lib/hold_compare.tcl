# The difference is sign-off's slack less the flow's, so a negative figure is
# slack that the flow counted and sign-off did not. Only endpoints under the
# near limit at sign-off are summed, since the far ones need no margin.
lassign $argv flow_tsv signoff_dir near
if {$near eq ""} {
  set near 0.3
}
set corner_dirs {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc read_lines {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

# flow: corner, endpoint, class, slack, startpoint
set flow_lines [read_lines $flow_tsv]
if {[llength $flow_lines] < 2} {
  error "$flow_tsv holds no hold slack"
}
foreach line $flow_lines {
  lassign [split $line \t] corner endpoint class slack
  set flow($corner,$endpoint) [list $class $slack]
}

puts [format "%-6s %-9s %7s %7s %9s %9s %9s %11s" corner class ends near \
  "worst d" "5% d" "median d" "worst s/o"]
set missing 0
foreach {corner folder} $corner_dirs {
  set facts [file join $signoff_dir func $folder sta.tsv]
  if {![file exists $facts]} {
    error "sign-off timing facts $facts are missing"
  }
  array unset ends
  array unset differences
  array unset worst
  foreach line [read_lines $facts] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
      continue
    }
    lassign [lrange $fields 4 5] signoff endpoint
    if {![info exists flow($corner,$endpoint)]} {
      incr missing
      continue
    }
    lassign $flow($corner,$endpoint) class slack
    incr ends($class)
    if {![info exists worst($class)] || $signoff < $worst($class)} {
      set worst($class) $signoff
    }
    if {$signoff < $near} {
      lappend differences($class) [expr {$signoff - $slack}]
    }
  }
  if {[array size ends] == 0} {
    error "no hold slack of sign-off at $corner in $facts matches the flow's endpoints"
  }
  foreach class {input sram register output} {
    if {![info exists ends($class)]} {
      continue
    }
    if {![info exists differences($class)]} {
      puts [format "%-6s %-9s %7d %7d %9s %9s %9s %11.3f" $corner $class $ends($class) 0 - - - $worst($class)]
      continue
    }
    set values $differences($class)
    puts [format "%-6s %-9s %7d %7d %9.3f %9.3f %9.3f %11.3f" $corner $class $ends($class) [llength $values] \
      [quantile $values 0] [quantile $values 0.05] [quantile $values 0.5] $worst($class)]
  }
}
puts "endpoints of sign-off with no flow slack: $missing"
if {$missing > 0} {
  exit 1
}
