source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir stage.tcl]

# worst read of each planned SRAM on one corner of the sign-off extraction
set corner [setting_from_env READS_CORNER slow]
set period [setting_from_env READS_PERIOD $flow_core_period]
set spef [setting_from_env READS_SPEF ""]
read_db [setting_from_env READS_ODB ""]
define_corners $corner
foreach lib $kit_libs($corner) {
  read_liberty -corner $corner $lib
}
set ::core_clk_period_ns $period
set ::clock_tree_built 1
read_sdc $sdc_func
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef -corner $corner $spef

lassign [planned_clock_pins] macros captures
foreach pin $macros {
  set path [lindex [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no read path from [get_full_name $pin]"
  }
  puts [format "read %s: slack %.3f ns at %.2f ns, capture clock %.3f ns, to %s" [get_name [$pin instance]] \
    [expr {[$path slack] * 1e9}] $period [expr {[$path target_clk_delay] * 1e9}] [get_full_name [$path pin]]]
}
puts "sram reads: [llength $macros] SRAMs at $corner"
