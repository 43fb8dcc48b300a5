source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]

set stage [setting_from_env HOLD_STAGE 6_final]
set view [setting_from_env HOLD_VIEW extracted]
set out [setting_from_env HOLD_OUT [file join $build_dir hold $stage.$view.tsv]]
file mkdir [file dirname $out]

open_stage $stage {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_trunk_layer-$max_signal_layer

# wires as each repair stage sees them
switch $view {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [file join [file dirname $out] $stage.spef]
    read_spef [file join [file dirname $out] $stage.spef]
  }
  default {
    error "unknown wire view $view"
  }
}

# worst hold path into every endpoint, one line each
set stream [open $out w]
foreach corner {slow fast} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 10000000] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    if {[$pin is_top_level_port]} {
      set class output
    } elseif {[$start is_top_level_port]} {
      set class input
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set class sram
    } else {
      set class register
    }
    puts $stream [join [list $corner [sta::get_full_name $pin] $class \
      [format %.4f [expr {[$end slack] * 1e9}]] [sta::get_full_name $start]] \t]
    incr count
  }
  puts "hold slacks $view $corner: $count endpoints"
}
close $stream
puts "hold slacks written to $out"
