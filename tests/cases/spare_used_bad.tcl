read_db $::env(PLACE_DB_SOURCE)
set block [ord::get_db_block]

# Tie and clock nets are dont_touch, which bars a pin from leaving or joining
# them, so the mark is lifted for the move and put back.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set marks {}
  foreach touched [list $old $net] {
    lappend marks [$touched isDoNotTouch]
    $touched setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched [list $old $net] mark $marks {
    $touched setDoNotTouch $mark
  }
}

switch $::env(SPARE_CASE) {
  rewire {
    # input A of nand2_0 in solve_00 onto the output of the nearest register
    set gate [$block findInst spare_solve_00_nand2_0]
    set origin [$gate getLocation]
    set nearest ""
    foreach inst [$block getInsts] {
      set q [$inst findITerm Q]
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL" || [$q getNet] eq "NULL"} {
        continue
      }
      set location [$inst getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$q getNet]]
      }
    }
    $gate setDoNotTouch 0
    move_pin [$gate findITerm A] [lindex $nearest 1]
    puts "spare_solve_00_nand2_0/A on [[lindex $nearest 1] getName]"
  }
  clock {
    # flop_1 of solve_00 onto the clock net of flop_0, a core_clk leaf
    set clock [[[$block findInst spare_solve_00_flop_0] findITerm CLK] getNet]
    move_pin [[$block findInst spare_solve_00_flop_1] findITerm CLK] $clock
    puts "spare_solve_00_flop_1/CLK on [$clock getName]"
  }
  dont_touch {
    [$block findInst spare_west_02_flop_0] setDoNotTouch 1
  }
}
write_db $::env(PLACE_DB_BAD)
