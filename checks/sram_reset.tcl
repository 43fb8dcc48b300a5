source [file join [file dirname [info script]] .. flow [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "pse"}] setup.tcl]
source $kit_tcl

set design_file [setting_from_env SRAM_DESIGN [file join $build_dir 3_place.def]]
set design_top [setting_from_env SRAM_TOP $top]
if {![file exists $design_file]} {
  puts "FAIL $design_file is missing"
  exit 1
}

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  foreach lib $kit_libs(slow) {
    read_liberty $lib
  }
  read_verilog $design_file
  link_design $design_top
}
set block [ord::get_db_block]
set tie_cells [list [lindex $kit_tie_hi 0] [lindex $kit_tie_lo 0]]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tied {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] in $::tie_cells}]
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# The registers and ports that reach an SRAM input through combinational
# cells. Tie cells end a path, and so do static ports such as scan_en.
proc cone_sources {net} {
  set sources {}
  set pending [list $net]
  array set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach bterm [$net getBTerms] {
      lappend sources [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0} {
        lappend sources [list undriven [$net getName]]
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] in $::tie_cells} {
      continue
    }
    if {[is_register $master] || [$master isBlock]} {
      lappend sources [list register $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $sources
}

set checked 0
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match *CLK $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr checked
    foreach source [cone_sources [$iterm getNet]] {
      lassign $source kind object
      if {$kind eq "undriven"} {
        puts "FAIL [$inst getName]/$pin is reached by the undriven net $object"
        incr faults
      } elseif {$kind eq "port"} {
        if {[regsub {\[\d+\]$} $object ""] in $asynchronous_ports} {
          puts "FAIL [$inst getName]/$pin is reached by the asynchronous port $object"
          incr faults
        }
      } elseif {![[$object getMaster] isBlock]} {
        foreach reset {RESET_B SET_B} {
          set reset_pin [$object findITerm $reset]
          if {$reset_pin eq "NULL"} {
            continue
          }
          set reset_net [$reset_pin getNet]
          if {$reset_net eq "NULL" || ![is_tied $reset_net]} {
            set reset_name [expr {$reset_net eq "NULL" ? "nothing" : [$reset_net getName]}]
            puts "FAIL [$inst getName]/$pin comes from [$object getName], whose $reset is on $reset_name"
            incr faults
          }
        }
      }
    }
  }
}

if {$checked == 0} {
  puts "FAIL no SRAM input pins found in $design_file"
  exit 1
}
if {$faults} {
  puts "SRAM input reset: $faults faults on $checked SRAM input pins"
  exit 1
}
puts "SRAM input reset: all $checked SRAM input pins come from registers without a reset, or are tied"
