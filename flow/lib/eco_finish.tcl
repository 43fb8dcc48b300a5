source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
source $::env(ECO_CHANGES)
source $::env(ECO_WIRES)
set started [clock seconds]
set report_dir [file join $build_dir reports]

# The edited database keeps release 1.6's order of nets, pins and cells and
# its dont_touch marks, so the changed nets' wiring is encoded into it as the
# DEF reader would do, rather than read back from the spliced DEF.
read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc encode {net mode paths} {
  set wire [$net getWire]
  set encoder [odb::new_dbWireEncoder]
  if {$mode eq "append"} {
    $encoder append $wire
  } else {
    if {$wire ne "NULL"} {
      error "[$net getName] is routed anew but still has wiring"
    }
    $encoder begin [odb::dbWire_create $net]
  }
  foreach path $paths {
    set layer [$::tech findLayer [lindex $path 0]]
    if {$layer eq "NULL"} {
      error "[$net getName]: no layer [lindex $path 0]"
    }
    $encoder newPath $layer ROUTED
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        point {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
        via {
          set via [$::tech findVia [lindex $item 1]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[set via [$::block findVia [lindex $item 1]]] ne "NULL"} {
            $encoder addVia $via
          } else {
            error "[$net getName]: no via [lindex $item 1]"
          }
        }
        default {
          error "[$net getName]: unread wiring item $item"
        }
      }
    }
  }
  $encoder end
}

foreach entry $eco_wires {
  lassign $entry name mode paths
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is missing"
  }
  encode $net $mode $paths
}
puts "eco final: wiring of [llength $eco_wires] changed nets encoded"

check_placement
set wiring_faults [check_wiring]
puts "eco final: $wiring_faults wiring faults"

# the router's own rule check and the antenna check on the whole block
set drc_report [file join $report_dir eco_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set violations [router_violations $drc_report]
set antenna_nets [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
puts "eco final: $violations router violations, $antenna_nets antenna violations"

save_stage 6_final
write_verilog -remove_cells $kit_fill_cells [file join $build_dir 6_final.v]

# extracted timing at both corners
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir 6_final.spef]
read_spef [file join $build_dir 6_final.spef]
set figures [stage_figures]
puts "eco final: [join [lmap {name value} $figures { string cat $name=$value }] { }]"
foreach corner {slow fast} {
  report_checks -path_delay min_max -to [get_pins $eco_endpoints] -scene $corner -format end -group_path_count 8 \
    -endpoint_path_count 1
}
puts "eco final: written in [expr {[clock seconds] - $started}] s"
if {$violations || $antenna_nets || $wiring_faults} {
  puts "eco final: FAIL, the changed block has router, antenna or wiring faults"
  exit 1
}
