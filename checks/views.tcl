source [file join [file dirname [info script]] .. flow [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "pse"}] setup.tcl]
source $kit_tcl

set view_dir [setting_from_env VIEW_DIR [file join $build_dir views]]
set work_dir [setting_from_env VIEW_CHECK_DIR [file join $build_dir checks views]]
set die_def [setting_from_env VIEW_DEF [file join $build_dir 6_final.def]]
set corners [setting_from_env VIEW_CORNERS {slow typ fast}]
set input_limit_ps [setting_from_env VIEW_INPUT_LIMIT_PS 3]
set output_limit_ps [setting_from_env VIEW_OUTPUT_LIMIT_PS 10]
set part [setting_from_env VIEW_PART ""]
set grades [setting_from_env VIEW_GRADES {func 8.51 func_140 7.14}]
file mkdir $work_dir
set check_sdc [file join $work_dir check_func.sdc]

set passed 0
set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}
proc pass {message} {
  puts "ok   $message"
  incr ::passed
}
proc detail {message} {
  puts "       $message"
}

# ports of a netlist's header: {direction range name}
proc netlist_header {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [lmap {match direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] { list $direction [string trim $range] $name }]
}

# port bits and their directions
proc netlist_ports {file} {
  set ports [dict create]
  foreach declaration [netlist_header $file] {
    lassign $declaration direction range name
    if {![regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  return $ports
}

# ports of each clock's interfaces less the clocks and resets: {clock {inputs outputs}}
proc checked_ports {ports} {
  set groups [dict create]
  dict for {clock patterns} $::port_clocks {
    set inputs {}
    set outputs {}
    dict for {port direction} $ports {
      if {$port in [concat [dict keys $::port_clocks] $::asynchronous_ports]} {
        continue
      }
      foreach pattern $patterns {
        if {![string match $pattern $port]} {
          continue
        }
        if {$direction eq "input"} {
          lappend inputs $port
        } else {
          lappend outputs $port
        }
        break
      }
    }
    dict set groups $clock [list $inputs $outputs]
  }
  return $groups
}

# figures in seconds as a Liberty view gives them, by "kind port transition"
# Every checked port has a delay of 0 from its clock's edge at the clock port.
# Setup and hold come from the worst path as its data delay against the
# latency and check at the capturing register, without uncertainty, and
# clock-to-output is the arrival at the port.
proc timing_figures {groups} {
  dict for {clock sets} $groups {
    lassign $sets inputs outputs
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
  }
  set figures [dict create]
  dict for {clock sets} $groups {
    lassign $sets inputs outputs
    foreach port $inputs {
      foreach transition {rise fall} {
        foreach {kind delay sign} {setup max 1 hold min -1} {
          set ends [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
          if {[llength $ends]} {
            set end [lindex $ends 0]
            dict set figures "$kind $port $transition" \
              [expr {$sign * ([$end data_arrival_time] - [$end target_clk_delay]) + [$end margin]}]
          }
        }
      }
    }
    foreach port $outputs {
      foreach transition {rise fall} {
        foreach {kind delay} {late max early min} {
          set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $delay]
          if {[llength $ends]} {
            dict set figures "$kind $port $transition" [[lindex $ends 0] data_arrival_time]
          }
        }
      }
    }
  }
  return $figures
}

# files that hold a pattern; grep's exit 1 means none, and more is an error
proc matching_files {pattern files} {
  if {![llength $files]} {
    error "no file to search"
  }
  if {[catch {exec grep -l -E $pattern {*}$files} found options]} {
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && [lindex [dict get $options -errorcode] 2] == 1} {
      return {}
    }
    error "grep: $found"
  }
  return [split $found \n]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# a written SDC: the core period, the core_rst_n release bound and the port
# delays by "direction port min|max", each a text such as "3.4000 ns on core_clk"
# A delay that is not in the form that write_sdc gives is an error.
proc written_constraints {file} {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set period ""
  set release ""
  set edges [dict create]
  set delays [dict create]
  foreach line [split $text \n] {
    if {[regexp {^create_clock -name core_clk -period ([0-9.]+) } $line -> value]} {
      set period $value
    } elseif {[regexp {^set_max_delay } $line]} {
      if {[regexp {^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{core_rst_n\}\] ([0-9.]+)$} $line -> value]} {
        set release $value
      }
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\]((?: -(?:rise|fall|max|min|add_delay))*) -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}\s]+)\}\]$} \
          $line -> direction value clock flags port]} {
        error "unread line in [file tail $file]: [string range $line 0 119]"
      }
      set limits {}
      foreach limit {min max} {
        if {"-$limit" in $flags} {
          lappend limits $limit
        }
      }
      set transitions {}
      foreach transition {rise fall} {
        if {"-$transition" in $flags} {
          lappend transitions $transition
        }
      }
      foreach limit [expr {[llength $limits] ? $limits : "min max"}] {
        foreach transition [expr {[llength $transitions] ? $transitions : "rise fall"}] {
          dict set edges "$direction $port $limit" $transition "$value ns on $clock"
        }
      }
    }
  }

  # one text for both transitions where they agree
  dict for {key both} $edges {
    if {[dict size $both] == 2 && [dict get $both rise] eq [dict get $both fall]} {
      dict set delays $key [dict get $both rise]
    } else {
      dict set delays $key [join [lmap {transition text} $both { string cat "$transition " $text }] ", "]
    }
  }
  return [list $period $release $delays]
}

# spare cells of a netlist view: name {master clocked}, clocked when it has a CLK pin
proc netlist_spares {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set spares [dict create]
  foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(spare_[^\s(]+)\s*\(([^;]*)\);} $text] {
    if {[regexp $::spare_name_pattern $name]} {
      dict set spares $name [list $master [regexp {\.CLK\(} $pins]]
    }
  }
  return $spares
}

# places of the spare cells in a DEF: name {x y orientation} in um
proc placed_spares {file} {
  set stream [open $file]
  set units 0
  set places [dict create]
  while {[gets $stream line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[string match "*- spare_*" $line] && $units
        && [regexp {^\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orientation]
        && [regexp $::spare_name_pattern $name]} {
      dict set places $name [list [expr {double($x) / $units}] [expr {double($y) / $units}] $orientation]
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $stream
  return $places
}

# an ECO's used spares: name function, from the header cell<TAB>function and one row a cell
proc used_spares {file} {
  set used [dict create]
  if {$file eq ""} {
    return $used
  }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  if {[string trimright [lindex $lines 0] \r] ne "cell\tfunction"} {
    error "$file: the first line is not the header cell<TAB>function"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set line [string trimright $line \r]
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    lassign $fields name function
    if {[llength $fields] != 2 || [string trim $name] eq "" || [string trim $function] in {"" free}} {
      error "$file line $number: not a cell and its function"
    }
    if {[dict exists $used $name]} {
      error "$file line $number: $name is listed twice"
    }
    dict set used $name $function
  }
  if {![dict size $used]} {
    error "$file names no cell"
  }
  return $used
}

# names missing from found, found with another value, or found and not expected
proc differences {expected found} {
  set wrong {}
  dict for {name value} $expected {
    if {![dict exists $found $name]} {
      lappend wrong "$name is missing"
    } elseif {[dict get $found $name] ne $value} {
      lappend wrong "$name is [dict get $found $name], not $value"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend wrong "$name is not expected"
    }
  }
  return $wrong
}

switch $part {
  abstract {
    read_lef $kit_tech_lef
    read_lef [file join $view_dir $top.lef]
    set master [[ord::get_db] findMaster $top]
    set ports [netlist_ports [file join $view_dir $top.v]]
    set stream [open $die_def]
    set units ""
    set die {}
    while {[gets $stream line] >= 0 && ![llength $die]} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
      if {[info exists x1]} {
        set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
      }
    }
    close $stream
    if {$master eq "NULL" || ![llength $die] || ![dict size $ports]} {
      fault "abstract: no macro $top in the LEF, no die in $die_def or no port in the netlist"
      puts "done abstract"
      exit 1
    }

    # size
    set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
    if {$size eq $die} {
      pass [format "LEF size %.2f x %.2f um equals the die" {*}$size]
    } else {
      fault [format "LEF size %.2f x %.2f um, die %.2f x %.2f um" {*}$size {*}$die]
    }

    # pins against the netlist's ports
    set pins [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set pins [$mterm getName] $mterm
        dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    set wrong [differences $ports $directions]
    if {[llength $wrong]} {
      fault "LEF pins: [llength $wrong] differ from the netlist's [dict size $ports] ports"
      foreach line $wrong { detail $line }
    } else {
      pass "LEF pins: [dict size $pins], each a port of the netlist with its direction"
    }

    # edge and layer of each pin
    set width [$master getWidth]
    set height [$master getHeight]
    set wrong {}
    dict for {name mterm} $pins {
      set edge ""
      foreach {side patterns} $port_edges {
        foreach pattern $patterns {
          if {$edge eq "" && [string match $pattern $name]} {
            set edge $side
          }
        }
      }
      if {$edge eq ""} {
        lappend wrong "$name has no edge in the floorplan"
        continue
      }
      set layer [expr {$edge in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          switch $edge {
            west { set on_edge [expr {[$box xMin] == 0}] }
            east { set on_edge [expr {[$box xMax] == $width}] }
            south { set on_edge [expr {[$box yMin] == 0}] }
            north { set on_edge [expr {[$box yMax] == $height}] }
          }
          set found [$box getTechLayer]
          set found [expr {$found eq "NULL" ? "no layer" : [$found getName]}]
          if {!$on_edge || $found ne $layer} {
            lappend wrong [format "%s at (%.2f %.2f) on %s, the floorplan gives the %s edge on %s" $name \
              [microns [$box xMin]] [microns [$box yMin]] $found $edge $layer]
          }
        }
      }
      if {!$shapes} {
        lappend wrong "$name has no shape"
      }
    }
    if {[llength $wrong]} {
      fault "LEF pin places: [llength $wrong] off their edge or layer"
      foreach line $wrong { detail $line }
    } else {
      pass "LEF pin places: [dict size $pins] pins on the edges and layers of the floorplan"
    }

    # supply netlist
    set supply_file [file join $view_dir ${top}_pg.v]
    set supply_ports [netlist_ports $supply_file]
    set stream [open $supply_file]
    set text [read $stream]
    close $stream
    set instances 0
    set unjoined 0
    foreach statement [regexp -all -inline {\n \S+ \S+\s+\([^;]*;} $text] {
      incr instances
      if {![string match *(VDD)* $statement] || ![string match *(VSS)* $statement]} {
        incr unjoined
      }
    }
    set wrong [differences [dict merge $ports [dict create VDD inout VSS inout]] $supply_ports]
    if {[llength $wrong] || !$instances || $unjoined} {
      fault "supply netlist: [llength $wrong] ports differ, $unjoined of $instances instances not joined to VDD and VSS"
      foreach line $wrong { detail $line }
    } else {
      pass "supply netlist: the netlist's ports with VDD and VSS, each of $instances instances joined to both"
    }
    puts "done abstract"
  }

  model {
    set corner [setting_from_env VIEW_CORNER slow]
    set ports [netlist_ports [file join $view_dir $top.v]]
    read_lef $kit_tech_lef
    read_lef [file join $view_dir $top.lef]
    if {[catch {read_liberty [file join $view_dir ${top}_$corner.lib]} message]} {
      fault "$corner Liberty: not read ($message)"
      puts "done model $corner"
      exit 1
    }
    set cell [sta::find_liberty_cell $top]
    if {$cell eq "NULL" || $cell eq ""} {
      fault "$corner Liberty: no cell $top"
      puts "done model $corner"
      exit 1
    }

    # ports
    set found [dict create]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set found [get_name $member] [sta::liberty_port_direction $member]
        }
        $members finish
      } else {
        dict set found [get_name $port] [sta::liberty_port_direction $port]
      }
    }
    $iterator finish
    set wrong [differences $ports $found]

    # one instance of the view, timed on its own
    set wrapper [file join $work_dir ${top}_view_$corner.v]
    set stream [open $wrapper w]
    set header [netlist_header [file join $view_dir $top.v]]
    puts $stream "module ${top}_view ([join [lmap declaration $header { lindex $declaration 2 }] {, }]);"
    foreach declaration $header {
      puts $stream " [join $declaration];"
    }
    puts $stream " $top view ([join [lmap declaration $header { string cat . [lindex $declaration 2] ( [lindex $declaration 2] ) }] {, }]);"
    puts $stream "endmodule"
    close $stream
    if {[catch {
      read_verilog $wrapper
      link_design ${top}_view
      read_sdc $check_sdc
      set figures [timing_figures [checked_ports $ports]]
    } message]} {
      fault "$corner Liberty: not timed ($message)"
      puts "done model $corner"
      exit 1
    }
    if {[llength $wrong]} {
      fault "$corner Liberty: [llength $wrong] ports differ from the netlist's [dict size $ports]"
      foreach line $wrong { detail $line }
    } else {
      pass "$corner Liberty: [dict size $found] ports as in the netlist, read into the timer"
    }
    set stream [open [file join $work_dir liberty_$corner.txt] w]
    puts $stream $figures
    close $stream
    puts "done model $corner"
  }

  block {
    set corner [setting_from_env VIEW_CORNER slow]
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach lef $kit_macro_lefs {
      read_lef $lef
    }
    foreach lib $kit_libs($corner) {
      read_liberty $lib
    }
    read_verilog [file join $view_dir $top.v]
    link_design $top
    read_spef [file join $view_dir ${top}_$corner.spef]

    # annotation
    # A driver that reaches no load has no wire to extract, so the report's
    # dangling outputs are left out.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set counts {}
    set listed {}
    foreach line [split $report \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
        lappend counts $count
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend listed $name
      } elseif {[string trim $line] ne ""} {
        lappend counts "unread: $line"
      }
    }
    set dangling 0
    set missing {}
    foreach name $listed {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        lappend missing $name
      } elseif {[$pin net] eq "NULL" || [llength [get_pins -of_objects [$pin net]]] + [llength [get_ports -quiet -of_objects [$pin net]]] < 2} {
        incr dangling
      } else {
        lappend missing $name
      }
    }
    if {[llength $counts] != 2 || ![string is integer -strict [join $counts ""]] || [llength $missing]} {
      fault "$corner SPEF: [llength $missing] nets not annotated, report read as '$counts'"
      foreach name [lrange $missing 0 19] { detail "$name" }
    } else {
      pass "$corner SPEF: every net of the netlist annotated, $dangling dangling outputs left out"
    }

    # Liberty against the timer
    read_sdc $check_sdc
    set figures [timing_figures [checked_ports [netlist_ports [file join $view_dir $top.v]]]]
    set file [file join $work_dir liberty_$corner.txt]
    if {![file exists $file]} {
      fault "$corner timing: no Liberty figures in $file"
      puts "done block $corner"
      exit 1
    }
    set stream [open $file]
    set liberty [read $stream]
    close $stream
    foreach {kind title limit_ps} [list setup setup $input_limit_ps hold hold $input_limit_ps \
        late "clock-to-output late" $output_limit_ps early "clock-to-output early" $output_limit_ps] {
      set worst 0.0
      set worst_key ""
      set compared 0
      set wrong {}
      foreach key [lsort -unique [concat [dict keys $figures] [dict keys $liberty]]] {
        if {[lindex $key 0] ne $kind} {
          continue
        }
        lassign $key - port transition
        if {![dict exists $liberty $key] || ![dict exists $figures $key]} {
          lappend wrong "$port $transition: [expr {[dict exists $liberty $key] ? "no path in the timer" : "no arc in the Liberty"}]"
          continue
        }
        incr compared
        set difference [expr {1e12 * ([dict get $liberty $key] - [dict get $figures $key])}]
        if {abs($difference) > abs($worst) || $worst_key eq ""} {
          set worst $difference
          set worst_key "$port $transition"
        }
        if {abs($difference) > $limit_ps} {
          lappend wrong [format "%s %s: Liberty %.1f ps, timer %.1f ps" $port $transition \
            [expr {1e12 * [dict get $liberty $key]}] [expr {1e12 * [dict get $figures $key]}]]
        }
      }
      set line [format "%s %s: %d arcs, worst Liberty - timer %+.2f ps (%s), limit %s ps" \
        $corner $title $compared $worst $worst_key $limit_ps]
      if {!$compared || [llength $wrong]} {
        fault "$line, [llength $wrong] apart"
        foreach line $wrong { detail $line }
      } else {
        pass $line
      }
    }
    puts "done block $corner"
  }

  "" {
    # views folder and standalone views
    set expected [dict create]
    foreach ending {.gds .lef .v _pg.v _func.sdc _func_140.sdc _shift.sdc _slow.lib _slow.spef _typ.lib _typ.spef _fast.lib _fast.spef
        _spares.tsv} {
      dict set expected $top$ending view
    }
    set present [dict create]
    foreach file [glob -nocomplain -directory $view_dir *] {
      dict set present [file tail $file] view
    }
    set wrong [differences $expected $present]
    if {[llength $wrong]} {
      fault "views folder: [join $wrong {, }]"
    } else {
      pass "views folder: the [dict size $expected] views of $top"
    }
    if {[catch {
      set named [matching_files {/opt/|constraints/} [glob -nocomplain -directory $view_dir *]]
      set sourcing [matching_files {^\s*source\s} [glob -nocomplain -directory $view_dir *.sdc]]
    } message]} {
      fault "views stand alone: not searched ($message)"
    } elseif {[llength $named] || [llength $sourcing]} {
      fault "views stand alone: [join [concat $named $sourcing] {, }] name /opt, constraints/ or source a file"
    } else {
      pass "views stand alone: none names /opt or constraints/, and no SDC sources a file"
    }

    # spare list against the netlist view and the routed DEF
    # An empty list passes only where the netlist holds no spare cell. With an
    # ECO's used list the use column marks each listed cell with its function
    # and every other cell free.
    set columns {instance master group area_um2 x_um y_um orientation clock}
    set used_file [setting_from_env VIEW_SPARES_USED ""]
    if {$used_file ne ""} {
      lappend columns use
    }
    if {[catch {
      set used [used_spares $used_file]
      set spares [netlist_spares [file join $view_dir $top.v]]
      set places [placed_spares $die_def]
      set stream [open [file join $view_dir ${top}_spares.tsv]]
      set lines [split [string trimright [read $stream] \n] \n]
      close $stream
    } message]} {
      fault "spare list: not read ($message)"
    } else {
      set wrong {}
      set listed [dict create]
      if {[lindex $lines 0] ne [join $columns \t]} {
        lappend wrong "the first line is not the header [join $columns]"
      }
      set number 1
      foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]} {
          lappend wrong "line $number has [llength $fields] fields, not [llength $columns]"
          continue
        }
        lassign $fields name master group area x y orientation clock use
        if {[dict exists $listed $name]} {
          lappend wrong "$name is listed more than once"
          continue
        }
        dict set listed $name 1
        if {![dict exists $spares $name]} {
          lappend wrong "$name is not a spare cell of the netlist"
          continue
        }
        lassign [dict get $spares $name] netlist_master clocked
        if {$master ne $netlist_master} {
          lappend wrong "$name is $master in the list and $netlist_master in the netlist"
        }
        if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]$} $name -> name_group] || $group ne $name_group} {
          lappend wrong "$name is in group $group"
        }
        if {![dict exists $places $name]} {
          lappend wrong "$name has no place in $die_def"
        } else {
          lassign [dict get $places $name] place_x place_y place_orientation
          if {![string is double -strict $x] || ![string is double -strict $y]
              || abs($x - $place_x) > 0.0005 || abs($y - $place_y) > 0.0005 || $orientation ne $place_orientation} {
            lappend wrong [format "%s at (%s %s) %s, the DEF places it at (%.3f %.3f) %s" $name $x $y $orientation \
              $place_x $place_y $place_orientation]
          }
        }
        if {$clocked && $clock ni [dict keys $port_clocks]} {
          lappend wrong "$name is clocked, but its clock is '$clock', not one of [dict keys $port_clocks]"
        } elseif {!$clocked && $clock ne "-"} {
          lappend wrong "$name has no clock pin, but its clock is '$clock'"
        }
        if {$used_file ne ""} {
          if {[dict exists $used $name] && $use ne [dict get $used $name]} {
            lappend wrong "$name is marked '$use', the used list gives '[dict get $used $name]'"
          } elseif {![dict exists $used $name] && $use ne "free"} {
            lappend wrong "$name is marked '$use', but the used list does not name it"
          }
        }
      }
      foreach name [dict keys $spares] {
        if {![dict exists $listed $name]} {
          lappend wrong "$name is missing"
        }
      }
      foreach name [dict keys $used] {
        if {![dict exists $spares $name]} {
          lappend wrong "$name of the used list is not a spare cell of the netlist"
        }
      }
      set rows [expr {[llength $lines] - 1}]
      set line "spare list: $rows row[expr {$rows == 1 ? "" : "s"}] for [dict size $spares] spare cells of the netlist"
      if {[llength $wrong]} {
        fault "$line, [llength $wrong] wrong"
        foreach line [lrange $wrong 0 19] { detail $line }
      } elseif {![dict size $spares]} {
        pass "$line: the netlist holds none, and the list is empty"
      } elseif {[dict size $used]} {
        pass "$line, each once with its master, group, place and clock, the [dict size $used] of the used list\
          marked with their functions and the others free"
      } else {
        pass "$line, each once with its master, group, place and clock"
      }
    }

    # functional constraints of each speed grade
    # The ports that take a quarter of the core period, and the core_rst_n
    # release that one period bounds, follow the grade. Every other budget
    # must be the same in ns at both.
    set quarter_ports [list core_rst_n $scan_enable_port test_mode]
    set chain 0
    foreach clock $scan_chain_clocks {
      if {$clock eq "core_clk"} {
        lappend quarter_ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
      }
      incr chain
    }
    set grade_delays [dict create]
    foreach {grade period} $grades {
      set file [file join $view_dir ${top}_$grade.sdc]
      if {[catch { lassign [written_constraints $file] found_period release delays } message]} {
        fault "$grade constraints: not read ($message)"
        continue
      }
      dict set grade_delays $grade $delays
      set quarter [expr {$period / 4}]
      set wrong {}
      if {$found_period eq "" || abs($found_period - $period) > 1e-4} {
        lappend wrong "core_clk period [expr {$found_period eq "" ? "not set" : "$found_period ns"}], not $period"
      }
      if {$release eq "" || abs($release - $period) > 1e-4} {
        lappend wrong "core_rst_n release [expr {$release eq "" ? "not bounded" : "bounded at $release ns"}], not $period"
      }
      set expected [format "%.4f ns on core_clk" $quarter]
      set ports 0
      foreach port $quarter_ports {
        set keys [lsearch -all -inline -exact -index 1 [dict keys $delays] $port]
        set keys [lsearch -all -inline -exact -index 2 $keys max]
        if {![llength $keys]} {
          lappend wrong "$port has no -max delay"
        }
        foreach key $keys {
          if {[dict get $delays $key] ne $expected} {
            lappend wrong "$key: [dict get $delays $key], not $expected"
          }
        }
        incr ports [expr {[llength $keys] > 0}]
      }
      set line [format "%s constraints: core_clk %s ns, %d ports at a quarter of it (%.4f ns), core_rst_n released within one period" \
        $grade $period $ports $quarter]
      if {[llength $wrong]} {
        fault "$line, [llength $wrong] wrong"
        foreach line $wrong { detail $line }
      } else {
        pass $line
      }
    }
    if {[dict size $grade_delays] == [llength $grades] / 2} {
      set first [lindex $grades 0]
      set wrong {}
      set compared [dict create]
      foreach {grade period} [lrange $grades 2 end] {
        foreach key [lsort -unique [concat [dict keys [dict get $grade_delays $first]] [dict keys [dict get $grade_delays $grade]]]] {
          lassign $key - port limit
          if {$port in $quarter_ports && $limit eq "max"} {
            continue
          }
          dict set compared $port 1
          set values [lmap name [list $first $grade] {
            expr {[dict exists $grade_delays $name $key] ? [dict get $grade_delays $name $key] : "no delay"}
          }]
          if {[lindex $values 0] ne [lindex $values 1]} {
            lappend wrong "$key: [lindex $values 0] in $first, [lindex $values 1] in $grade"
          }
        }
      }
      set interfaces 0
      foreach port [dict keys $compared] {
        foreach pattern [concat {*}[dict values $port_clocks]] {
          if {[string match $pattern $port] && $port ni $asynchronous_ports} {
            incr interfaces
            break
          }
        }
      }
      set line [format "port budgets of %s: %d pixel, result and register ports and %d others" \
        [join [dict keys $grade_delays] " and "] $interfaces [expr {[dict size $compared] - $interfaces}]]
      if {!$interfaces || [llength $wrong]} {
        fault "$line, [llength $wrong] apart"
        foreach line [lrange $wrong 0 19] { detail $line }
      } else {
        pass "$line, alike in ns"
      }
    }

    # the constraints of the check
    # The timing views were made from the functional view less its driving
    # cells, with the port delays set aside. The check takes the same file less
    # its port delays, since each session gives the checked ports its own.
    set view_sdc [file join $view_dir ${top}_func.sdc]
    file delete -force $check_sdc
    if {[file exists $view_sdc]} {
      set stream [open $view_sdc]
      set text [string map [list "\\\n" " "] [read $stream]]
      close $stream
      set stream [open $check_sdc w]
      foreach line [split $text \n] {
        if {![regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|current_design)\s} $line]} {
          puts $stream $line
        }
      }
      close $stream
    }

    # one session a part, and one corner a session
    set parts [list abstract {}]
    foreach corner $corners {
      lappend parts model $corner block $corner
    }
    foreach {session corner} $parts {
      if {$session eq "model"} {
        file delete -force [file join $work_dir liberty_$corner.txt]
      }
      set ::env(VIEW_PART) $session
      set ::env(VIEW_CORNER) $corner
      set log [file join $work_dir [string trimright "${session}_$corner" _].log]
      catch {exec [info nameofexecutable] -no_init -exit -threads $threads [info script] > $log 2>@1}
      set stream [open $log]
      set lines [split [read $stream] \n]
      close $stream
      set finished 0
      foreach line $lines {
        if {[regexp {^(ok|FAIL) } $line -> verdict]} {
          puts $line
          incr [expr {$verdict eq "ok" ? "::passed" : "::faults"}]
        } elseif {[string match "       *" $line]} {
          puts $line
        } elseif {$line eq [string trim "done $session $corner"]} {
          set finished 1
        }
      }
      if {!$finished} {
        fault "[string trim "$session $corner"]: the session stopped early, see $log"
      }
    }
    puts "views check: $passed passed, $faults failed"
    exit [expr {$faults > 0}]
  }

  default {
    error "unknown part $part"
  }
}
