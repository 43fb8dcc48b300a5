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

# clock pins of the planned macros and of the registers that capture their
# read data
proc planned_clock_pins {} {
  set macros {}
  set captures {}
  dict for {macro registers} [sram_capture_registers $::planned_macro] {
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
          lappend macros $pin
        }
      }
    }
    foreach register $registers {
      lappend captures [get_pins [$register getName]/CLK]
    }
  }
  return [list $macros [lsort -unique $captures]]
}

proc model_clock_plan {} {
  lassign [planned_clock_pins] macros captures
  set_clock_latency [dict get $::planned_latency macro] $macros
  set_clock_latency [dict get $::planned_latency capture] $captures
  puts [format "clock plan: %d macro clock pins at %+.2f ns, %d capture registers at %+.2f ns" \
    [llength $macros] [dict get $::planned_latency macro] [llength $captures] [dict get $::planned_latency capture]]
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

# A class's band above the register band is added to the clock's own hold
# uncertainty on the SRAMs' clock pins. For the port class it goes onto the
# ports' minimum input delay instead, so that only the paths from the ports
# carry it and the other paths into the same registers are not padded.
proc apply_hold_bands {stage} {
  set bands [dict get $::hold_bands $stage]
  set register [dict get $bands register]
  foreach class {sram port} {
    set extra($class) [expr {[dict get $bands $class] - $register}]
    if {$extra($class) < 0} {
      error "hold band of $class at $stage is below the register band"
    }
  }
  set pins [sram_clock_pins]
  set_clock_uncertainty -hold [expr {[dict get $::hold_uncertainty core_clk] + $extra(sram)}] $pins
  set ::hold_band_pins $pins

  set patterns $::port_clocks
  set chain 0
  foreach clock $::scan_chain_clocks {
    dict lappend patterns $clock "$::scan_in_port\\\[$chain\\\]"
    incr chain
  }
  dict for {clock port_patterns} $patterns {
    set ports {}
    foreach pattern $port_patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} {
          lappend ports $port
        }
      }
    }
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$extra(port)}] $ports
  }
  return $register
}

# The constraints are read again to restore the ports' own input delays.
proc clear_hold_bands {} {
  unset_clock_uncertainty -hold $::hold_band_pins
  set ::hold_band_pins {}
  read_sdc $::sdc_func
}

proc instance_names {} {
  return [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
}

# buffers of the kit that are not delay cells, the smallest first
proc kit_buffers {} {
  set found {}
  foreach cell [get_lib_cells */*] {
    set name [$cell name]
    if {[$cell is_buffer] && $name ni $::kit_hold_cells && $name ni $::kit_dont_use && $name ni [lmap entry $found { lindex $entry 0 }]} {
      lappend found [list $name [get_property $cell area]]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }]
}

# Hold is repaired with the largest delay cell first, so that a path that needs
# much delay takes few cells. The smaller delay cells and the buffers then
# mend what is left, on paths with less room. Every cell that the repair adds
# is written to reports/hold_cells_STAGE.txt, whatever its name.
proc repair_hold {setup_margin stage} {
  set before [instance_names]
  set hold_margin [apply_hold_bands $stage]
  set largest [lindex $::kit_hold_cells end]
  set smaller [concat [lrange $::kit_hold_cells 0 end-1] [kit_buffers]]
  unset_dont_use $largest
  set_dont_use $smaller
  repair_timing -hold -hold_missed_only -hold_margin $hold_margin -setup_margin $setup_margin
  unset_dont_use $smaller
  unset_dont_use $::kit_hold_cells
  repair_timing -hold -hold_missed_only -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $::kit_hold_cells
  clear_hold_bands

  set old [dict create {*}[concat {*}[lmap name $before { list $name 1 }]]]
  set added [lsort [lmap name [instance_names] { expr {[dict exists $old $name] ? [continue] : $name} }]]
  set stream [open [file join $::build_dir reports hold_cells_$stage.txt] w]
  puts -nonewline $stream [join [lmap name $added { string cat $name \n }] ""]
  close $stream
  puts "hold repair $stage: [llength $added] cells added"
}

# setup, then hold at every corner loaded
# Hold repair keeps the setup margin too, or its cells spend the slack that
# the setup repair has just won.
proc repair_setup_and_hold {setup_margin stage} {
  repair_setup $stage -setup_margin $setup_margin
  repair_hold $setup_margin $stage
}

# Setup repair pads hold on its own as it goes, with buffers that it names
# hold*. They go into reports/hold_cells_STAGE_setup.txt, so that the hold
# count and the hold recovery see them like the hold repair's own cells, and
# the names that a later repair has taken out leave every such record, those
# that the hold recovery lists as removed apart.
set setup_records {}
proc repair_setup {stage args} {
  set before [dict create {*}[concat {*}[lmap name [instance_names] { list $name 1 }]]]
  repair_timing -setup {*}$args
  set buffers [kit_buffers]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match hold* $name] && [[$inst getMaster] getName] in $buffers} {
      lappend added $name
    }
  }
  set present [dict create {*}[concat {*}[lmap name [instance_names] { list $name 1 }]]]
  set removed [file join $::build_dir reports hold_cells_removed.txt]
  if {[file exists $removed]} {
    set stream [open $removed]
    foreach name [split [string trim [read $stream]] \n] {
      dict set present $name 1
    }
    close $stream
  }
  set own [file join $::build_dir reports hold_cells_${stage}_setup.txt]
  file mkdir [file dirname $own]
  if {![dict exists $::setup_records $stage]} {
    close [open $own w]
    dict set ::setup_records $stage 1
  }
  foreach file [glob -nocomplain [file join $::build_dir reports hold_cells_*_setup.txt]] {
    set stream [open $file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    if {$file eq $own} {
      lappend names {*}$added
    }
    set kept [lsort -unique [lmap name $names { expr {$name ne "" && [dict exists $present $name] ? $name : [continue]} }]]
    set stream [open $file w]
    puts -nonewline $stream [join [lmap name $kept { string cat $name \n }] ""]
    close $stream
  }
  puts "setup repair $stage: [llength $added] hold buffers recorded"
}

# detailed routing on the router's thread count, and the violations it reports
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc route_in_detail {report} {
  set_thread_count $::router_threads
  detailed_route -output_drc $report \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1
  set_thread_count $::threads
  return [router_violations $report]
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
