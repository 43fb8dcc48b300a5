source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
set corner [setting_from_env VIEW_CORNER ""]
set view_dir [file join $build_dir views]
set model_sdc [setting_from_env VIEW_SDC [file join $view_dir timing_model.sdc]]
file mkdir $view_dir

# Each corner's timing view is written in a session that holds that corner
# alone, since with several loaded a fast view took the slow clock-to-output.
# Its constraints have no driving cells, which would be counted into every arc.
if {$corner ne ""} {
  open_stage 6_final [list $corner]
  set ::clock_tree_built 1
  read_sdc $model_sdc
  source $kit_rc_tcl
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [file join $view_dir ${top}_$corner.spef]
  read_spef [file join $view_dir ${top}_$corner.spef]
  write_timing_model -corner $corner -library_name ${top}_$::kit_corner($corner) -cell_name $top \
    [file join $view_dir ${top}_$corner.lib]
} else {
  open_stage 6_final {typ}
  set ::clock_tree_built 1
  read_sdc $sdc_func
  write_sdc [file join $view_dir $top.sdc]
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
  write_verilog -remove_cells $kit_fill_cells [file join $view_dir $top.v]
}
