source [file join [file dirname [info script]] .. .. flow lib scan.tcl]

set failures 0
proc expect {name chains expected} {
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  if {$chains ne $expected} {
    puts "FAIL $name: chains of $lengths, [join $chains { | }]"
    incr ::failures
  } else {
    puts "ok   $name: chains of $lengths"
  }
}

# 20 flops, four chains of 5: group a crosses the first cut by one flop and
# moves before it, group b crosses the third cut by two and moves after it
set order {}
set tags {}
foreach flop {f0 f1 a0 a1 a2 a3 f2 f3 f4 f5 f6 f7 f8 f9 b0 b1 b2 f10 f11 f12} {
  lappend order $flop
  lappend tags [string index $flop 0]
}
set tags [lmap tag $tags {expr {$tag eq "f" ? "" : $tag}}]
expect "groups across two cuts" [cut_chains $order $tags 4 test] \
  {{f0 a0 a1 a2 a3} {f1 f2 f3 f4 f5} {f6 f7 f8 f9 f10} {b0 b1 b2 f11 f12}}

# a group that fits on neither side of the cut
set order {f0 f1 a0 a1 a2 a3 a4 a5 f2 f3}
set tags {"" "" a a a a a a "" ""}
if {[catch {cut_chains $order $tags 2 test} message]} {
  puts "ok   group longer than a chain: $message"
} else {
  puts "FAIL group longer than a chain was cut: $message"
  incr failures
}

if {$failures} {
  puts "scan cuts: $failures failures"
  exit 1
}
puts "scan cuts: passed"
