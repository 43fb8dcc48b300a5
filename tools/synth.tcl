array set option {threads 4 relax 3 top pse_top}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected KEY=VALUE, got $word"
    }
    set option($key) $value
}
foreach key {kit files sdc out} {
    if {![info exists option($key)]} { error "synth.tcl: $key=... is needed" }
}
file mkdir $option(out)

source $option(kit)
set_thread_count $option(threads)

# libraries
# cells come first, so that their units count, and the SRAMs last
read_liberty {*}$::kit_libs(slow)
set_dont_use [lsort -unique [concat $::kit_dont_use $::kit_scan_cells]]
read_lef -tech $::kit_tech_lef
read_lef -library $::kit_cell_lef {*}$::kit_macro_lefs
flow_source $::kit_rc_corner_tcl($::kit_corner(slow))

# sources
set sources {}
set includes {}
set channel [open $option(files)]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*} $line ""]]
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> folders]} {
            foreach folder [split [string trimright $folders +] +] { lappend includes -include $folder }
        } elseif {[regexp {^-I(.+)$} $word -> folder]} {
            lappend includes -include $folder
        } else {
            lappend sources $word
        }
    }
}
close $channel
read_rtl -top $option(top) -parameter RELAX_STAGES=$option(relax) {*}$includes {*}$sources

# reference for the equivalence check, from the same reading of the sources
file mkdir $option(out)/reference
write_reference -findings $option(out)/reference/ref.findings $option(out)/reference/ref.v

# design rules
# registers keep their names and values, so that the equivalence and sign-off checks can pair them
set_reset_inputs {core_rst_n reg_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $::kit_tie_hi -low $::kit_tie_lo

# constraints, at the flow's core period when one is given
if {[info exists option(period)]} {
    set ::core_clk_period_ns $option(period)
}
read_sdc -read_dir /opt/signoff $option(sdc)

# clock gates placed in the RTL stay, also those whose enable is constant
foreach cell [all_registers -cells] { set register($cell) 1 }
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {![info exists register($cell)] && [get_property $cell ref_name] eq $::kit_clock_gate} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $option(out)/stages
write_netlist $option(out)/1_synth.v

# reports
report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cell_usage.txt
report_estimate > $option(out)/estimate.txt
report_checks -path_count 20 > $option(out)/paths.txt

# instance counts
set counts [dict create instances 0 buffers 0 registers 0 clock_gates 0 macros 0 tie_cells 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts instances
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {$master in $::kit_macro_cells} { dict incr counts macros }
    if {$master eq $::kit_clock_gate} { dict incr counts clock_gates }
    if {$master in [list [lindex $::kit_tie_hi 0] [lindex $::kit_tie_lo 0]]} { dict incr counts tie_cells }
}
dict set counts registers [expr {[llength [all_registers -edge_triggered -cells]] - [dict get $counts macros]}]
dict set counts without_buffers [expr {[dict get $counts instances] - [dict get $counts buffers]}]
set channel [open $option(out)/counts.txt w]
puts $channel "relax_stages $option(relax)"
foreach key {instances buffers without_buffers registers clock_gates macros tie_cells} {
    puts $channel "$key [dict get $counts $key]"
}
set area 0.0
foreach cell [get_cells *] { set area [expr {$area + [get_property $cell area]}] }
puts $channel "area_um2 [format %.0f $area]"
close $channel
