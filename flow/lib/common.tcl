set flow_lib_dir [file dirname [file normalize [info script]]]
source [file join $flow_lib_dir .. [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "pse"}] setup.tcl]
set ::core_clk_period_ns $flow_core_period

if {![file exists $kit_tcl]} {
  error "kit set-up $kit_tcl is missing, run make kit first"
}
source $kit_tcl
file mkdir $build_dir
set_thread_count $threads

proc read_physical_views {} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach lef $::kit_macro_lefs {
    read_lef $lef
  }
}

proc read_timing_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::kit_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {stage corners} {
  read_db [file join $::build_dir $stage.odb]
  read_timing_views $corners
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
