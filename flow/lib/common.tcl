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

# A cell with one input and one output passes a value on: a buffer, an
# inverter or a delay cell. Gives its input and output nets.
proc buffer_nets {inst} {
  if {![[$inst getMaster] isCore]} {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [list [[lindex $inputs 0] getNet] [[lindex $outputs 0] getNet]]
}

# registers whose D the read data of each macro of a master reaches, directly
# or through buffers and inverters, by macro
proc sram_capture_registers {master} {
  set found [dict create]
  foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] ne $master} {
      continue
    }
    set nets {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set registers {}
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend registers $inst
            }
            continue
          }
          set pair [buffer_nets $inst]
          if {$pair ne "" && [lindex $pair 1] ne "NULL"} {
            lappend next [lindex $pair 1]
          }
        }
      }
      set nets $next
    }
    if {![llength $registers]} {
      error "the read data of [$macro getName] reaches no register"
    }
    dict set found $macro $registers
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
