source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
set step [setting_from_env VIEW_STEP abstract]
set corner [setting_from_env VIEW_CORNER typ]
set view_dir [file join $build_dir views]
file mkdir $view_dir
set ::clock_tree_built 1

switch $step {
  parasitics {
    open_stage 6_final [list $corner]
    source $kit_rc_tcl
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [file join $view_dir ${top}_$corner.spef]
  }

  constraints {
    # The port delays count from the register nearest the mean clock arrival
    # at all three corners at once, so the written SDC names that register's
    # clock pin and sources nothing.
    set mode [setting_from_env VIEW_MODE func]
    open_stage 6_final {slow typ fast}
    foreach extracted {slow typ fast} {
      read_spef -corner $extracted [file join $view_dir ${top}_$extracted.spef]
    }

    # speed grade
    # A core period that the flow sets for itself is dropped, so that a view
    # without one of its own keeps the constraints' 8.51 ns.
    unset -nocomplain ::core_clk_period_ns
    set core_period [setting_from_env VIEW_CORE_PERIOD ""]
    if {$core_period ne ""} {
      set ::core_clk_period_ns $core_period
    }
    read_sdc [setting_from_env VIEW_SDC $sdc_func]
    write_sdc [file join $view_dir ${top}_$mode.sdc]
  }

  model {
    # Each corner's timing view is written in a session that holds that corner
    # alone, since with several loaded a fast view took the slow clock-to-output.
    # Its constraints have no driving cells, which would be counted into every arc.
    open_stage 6_final [list $corner]
    read_sdc [setting_from_env VIEW_SDC ""]
    read_spef [file join $view_dir ${top}_$corner.spef]
    write_timing_model -corner $corner -library_name ${top}_$::kit_corner($corner) -cell_name $top \
      [file join $view_dir ${top}_$corner.lib]
  }

  abstract {
    open_stage 6_final {typ}
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
    write_verilog -remove_cells $kit_fill_cells [file join $view_dir $top.v]
    write_verilog -include_pwr_gnd -remove_cells $kit_fill_cells [file join $view_dir ${top}_pg.v]
  }

  spares {
    # Placement needs no timing views, and the clock of a flop is the port
    # that its clock pin traces back to.
    source [file join $flow_lib_dir scan.tcl]
    read_db [file join $build_dir 6_final.odb]

    # cells that an ECO wired in, with what each now serves
    set used [dict create]
    set used_file [setting_from_env VIEW_SPARES_USED ""]
    if {$used_file ne ""} {
      set stream [open $used_file]
      set lines [split [read $stream] \n]
      close $stream
      if {[string trimright [lindex $lines 0] \r] ne "cell\tfunction"} {
        error "used spares $used_file: the first line is not the header cell<TAB>function"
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
          error "used spares $used_file line $number: not a cell and its function"
        }
        if {[dict exists $used $name]} {
          error "used spares $used_file line $number: $name is listed twice"
        }
        dict set used $name $function
      }
      if {![dict size $used]} {
        error "used spares $used_file: names no cell"
      }
    }

    set orientations {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![regexp $spare_name_pattern $name]} {
        continue
      }
      set master [$inst getMaster]
      set clock -
      if {[is_scan_flop $master]} {
        set clock [clock_port [clock_iterm $inst]]
        if {$clock eq ""} {
          error "spare flop $name reaches no clock port"
        }
      }
      lassign [$inst getLocation] x y
      set row [list $name [$master getName] [regsub {^spare_(.+)_[a-z0-9]+_[0-9]$} $name {\1}] \
        [format %.4f [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]] \
        [format %.3f [microns $x]] [format %.3f [microns $y]] [dict get $orientations [$inst getOrient]] $clock]
      if {$used_file ne ""} {
        lappend row [expr {[dict exists $used $name] ? [dict get $used $name] : "free"}]
      }
      lappend rows $row
    }
    set names [lmap row $rows { lindex $row 0 }]
    set strays {}
    foreach name [dict keys $used] {
      if {$name ni $names} {
        lappend strays $name
      }
    }
    if {[llength $strays]} {
      error "used spares $used_file: [join $strays {, }] not a spare cell of the layout"
    }

    # The use column stands only where an ECO's list is given, so a layout
    # without one keeps its list as released.
    set columns {instance master group area_um2 x_um y_um orientation clock}
    if {$used_file ne ""} {
      lappend columns use
    }
    set stream [open [file join $view_dir ${top}_spares.tsv] w]
    puts $stream [join $columns \t]
    foreach row [lsort -index 0 $rows] {
      puts $stream [join $row \t]
    }
    close $stream
    puts "spare list: [llength $rows] spare cells[expr {$used_file eq "" ? "" : ", [dict size $used] in use"}]"
  }

  default {
    error "unknown view step $step"
  }
}
