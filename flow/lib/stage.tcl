# extraction rules of the kit, nominal at every corner
set extraction_rules [file join $kit_root libs.tech librelane openrcx IHP_rcx_patterns.rules]

proc sram_clock_pins {} {
  set pins {}
  foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# clock pins of the registers that capture from the given input ports
proc port_capture_clock_pins {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend ports $port
      }
    }
  }
  set pins {}
  foreach path [sta::find_timing_paths -from $ports -path_delay min -group_path_count 1000000] {
    set end [$path pin]
    if {[$end is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$end instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# A class's band above the register band goes onto its clock pins as extra
# hold uncertainty while hold is repaired or judged. A pin's uncertainty
# replaces its clock's, so the clock's own is added back.
proc apply_hold_bands {stage} {
  set bands [dict get $::hold_bands $stage]
  set register [dict get $bands register]
  set patterns $::port_clocks
  set chain 0
  foreach clock $::scan_chain_clocks {
    dict lappend patterns $clock "$::scan_in_port\\\[$chain\\\]"
    incr chain
  }
  set groups [list sram core_clk [sram_clock_pins]]
  dict for {clock ports} $patterns {
    lappend groups port $clock [port_capture_clock_pins $ports]
  }
  set ::hold_band_pins {}
  foreach {class clock pins} $groups {
    set extra [expr {[dict get $bands $class] - $register}]
    if {$extra < 0} {
      error "hold band of $class at $stage is below the register band"
    }
    set_clock_uncertainty -hold [expr {[dict get $::hold_uncertainty $clock] + $extra}] $pins
    lappend ::hold_band_pins {*}$pins
  }
  return $register
}

proc clear_hold_bands {} {
  unset_clock_uncertainty -hold $::hold_band_pins
  set ::hold_band_pins {}
}

# setup, then hold at every corner loaded
# Delay cells are free for hold repair alone. Hold repair keeps the setup
# margin too, or its buffers spend the slack that the setup repair has just won.
proc repair_setup_and_hold {setup_margin stage} {
  repair_timing -setup -setup_margin $setup_margin
  set hold_margin [apply_hold_bands $stage]
  unset_dont_use $::kit_hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $::kit_hold_cells
  clear_hold_bands
}

proc nanoseconds {seconds} {
  if {$seconds eq "" || [string is alpha $seconds]} {
    return ""
  }
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::kit_fill_cells} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [format %.0f [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]]
}

# slack at slow for setup, at slow and fast for hold
proc stage_figures {} {
  set slow [sta::find_scene slow]
  set figures [dict create \
    wns_ns [nanoseconds [sta::worst_slack_scene $slow max]] \
    tns_ns [nanoseconds [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_slow_ns [nanoseconds [sta::worst_slack_scene $slow min]]]
  set fast [sta::find_scene fast]
  dict set figures hold_fast_ns [expr {$fast eq "NULL" ? "" : [nanoseconds [sta::worst_slack_scene $fast min]]}]
  dict set figures cell_area_um2 [cell_area]
  return $figures
}

# A stage repairs setup until it has lost no more than its guard band against
# the stage before it, and at least to the reserve that the stages after it
# may still spend.
proc setup_target {stage reserve} {
  set order [dict keys $::guard_bands]
  set previous [lindex $order [expr {[lsearch -exact $order $stage] - 1}]]
  set file [file join $::build_dir reports stages.csv]
  set slack ""
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
      set fields [split $line ,]
      if {[lindex $fields 0] eq $previous} {
        set slack [lindex $fields 1]
      }
    }
    close $stream
  }
  if {$slack eq ""} {
    error "stage $previous has no line in $file, so the setup target of $stage is unknown"
  }
  set target [expr {max($slack - [dict get $::guard_bands $stage], $reserve)}]
  puts [format "setup target %s: %.3f ns (%s at %.3f ns, band %.3f ns, reserve %.3f ns)" \
    $stage $target $previous $slack [dict get $::guard_bands $stage] $reserve]
  return $target
}

# one line a stage in reports/stages.csv
# A stage's line replaces its earlier one. Its setup slack loss against the
# stage before it is held to that stage's guard band.
proc record_stage {stage figures} {
  set columns {stage wns_ns tns_ns hold_slow_ns hold_fast_ns overflow drc cell_area_um2 seconds guard_band_ns loss_ns verdict}
  set file [file join $::build_dir reports stages.csv]
  file mkdir [file dirname $file]
  set lines {}
  if {[file exists $file]} {
    set stream [open $file]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
  }
  set order [dict keys $::guard_bands]
  set position [lsearch -exact $order $stage]
  if {$position < 0} {
    error "stage $stage has no guard band"
  }
  set previous ""
  foreach line $lines {
    set fields [split $line ,]
    if {[lindex $fields 0] eq [lindex $order [expr {$position - 1}]]} {
      set previous [lindex $fields 1]
    }
  }
  dict set figures guard_band_ns [dict get $::guard_bands $stage]
  if {$previous eq "" || $position == 0} {
    dict set figures loss_ns ""
    dict set figures verdict [expr {$position == 0 ? "PASS" : "NONE"}]
  } else {
    set loss [expr {$previous - [dict get $figures wns_ns]}]
    dict set figures loss_ns [format %.3f $loss]
    dict set figures verdict [expr {$loss <= [dict get $::guard_bands $stage] ? "PASS" : "MISS"}]
  }
  set row [list $stage]
  foreach column [lrange $columns 1 end] {
    lappend row [expr {[dict exists $figures $column] ? [dict get $figures $column] : ""}]
  }
  set kept {}
  foreach line $lines {
    if {[lindex [split $line ,] 0] ne $stage} {
      lappend kept $line
    }
  }
  lappend kept [join $row ,]
  set sorted [lsort -command [list apply {{order a b} {
    expr {[lsearch -exact $order [lindex [split $a ,] 0]] - [lsearch -exact $order [lindex [split $b ,] 0]]}
  }} $order] $kept]
  set stream [open $file.new w]
  puts $stream [join $columns ,]
  puts $stream [join $sorted \n]
  close $stream
  file rename -force $file.new $file
  puts "stage $stage: [join [lmap column [lrange $columns 1 end] { string cat $column=[lindex $row [lsearch -exact $columns $column]] }] { }]"
  puts "guard band $stage: [dict get $figures verdict]"
}
