source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]
set stage [setting_from_env RECORD_STAGE placement]

# The synthesized netlist is timed with ideal clocks and no wires, once its
# large fanouts are buffered as synthesis estimates them. The placed block is
# timed with wires estimated from the placement.
if {$stage eq "synthesis"} {
  read_physical_views
  read_timing_views {slow fast}
  read_verilog $netlist
  link_design $top
  read_sdc $sdc_func
  model_clock_plan
  set_dont_use $kit_dont_use
  repair_design -pre_placement
} else {
  open_stage 3_place {slow fast}
  read_sdc $sdc_func
  model_clock_plan
  source $kit_rc_tcl
  estimate_parasitics -placement
}
record_stage $stage [stage_figures]
