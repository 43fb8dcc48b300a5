source [file join [file dirname [file normalize [info script]]] readers.tcl]

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh make_kit.tcl OUTPUT_DIR"
    exit 2
}
set out [file normalize [lindex $argv 0]]
file mkdir $out

proc need {path} {
    if {![file readable $path]} {
        puts stderr "make_kit: missing $path"
        exit 1
    }
    return $path
}

proc only {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        puts stderr "make_kit: expected one file for $pattern, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

proc write_file {path lines} {
    set channel [open $path.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.new $path
}

set kit [need [file join $env(PDK_ROOT) ihp-sg13g2]]
set platform [need [file join $env(FLOW_HOME) platforms ihp-sg13g2]]
set cell_dir [file join $kit libs.ref sg13g2_stdcell]
set sram_dir [file join $kit libs.ref sg13g2_sram]
set librelane [file join $kit libs.tech librelane]

# corners by role, with the extraction rules of each
set roles {slow typ fast}
array set corner_name {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set corner_rc {slow max typ nom fast min}
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# libraries
# the SRAMs are characterized at -55 C for the fast corner, which stands in for -40 C
foreach role $roles {
    set libs [list [need [file join $cell_dir lib sg13g2_stdcell_$corner_name($role).lib]]]
    set supply [join [lrange [split $corner_name($role) _] 0 1] _]
    foreach macro $macros {
        lappend libs [only [file join $sram_dir lib ${macro}_${supply}_*.lib]]
    }
    set kit_libs($role) $libs
}

# lef
set tech_lef [need [file join $cell_dir lef sg13g2_tech.lef]]
set cell_lef [need [file join $cell_dir lef sg13g2_stdcell.lef]]
set macro_lefs [lmap macro $macros { need [file join $sram_dir lef $macro.lef] }]
set tech [kit::lef_read $tech_lef]
set library [kit::lef_read $cell_lef]
set lef_cells [dict get $library macros]
set routing [kit::routing_layers $tech]

set site ""
dict for {name entry} [dict merge [dict get $tech sites] [dict get $library sites]] {
    if {[dict exists $entry class] && [dict get $entry class] eq "CORE"} { set site $name }
}
if {$site eq ""} {
    puts stderr "make_kit: no core site in $tech_lef or $cell_lef"
    exit 1
}

# standard cells of every corner
set cells [kit::liberty_cells [lindex $kit_libs(slow) 0]]
foreach role {typ fast} {
    set others [dict keys [kit::liberty_cells [lindex $kit_libs($role) 0]]]
    foreach cell [dict keys $cells] {
        if {$cell ni $others} { dict set cells $cell missing $role }
    }
}

set excluded {}
foreach list {synth_exclude.cells pnr_exclude.cells} {
    set channel [open [need [file join $librelane sg13g2_stdcell $list]]]
    foreach word [split [read $channel]] {
        if {$word ne "" && $word ni $excluded} { lappend excluded $word }
    }
    close $channel
}

# cell lists
set hold_cells {}
set clock_cells {}
set fill_cells {}
set scan_cells {}
set plain_flops {}
set scan_flops {}
set clock_gates {}
set dont_use {}
foreach cell [lsort [dict keys $cells]] {
    set entry [dict get $cells $cell]
    set function [kit::single_function $cells $cell]
    set inputs [kit::pins $cells $cell input]
    set outputs [kit::pins $cells $cell output]

    # barred by the kit, or without a layout or a corner
    if {[dict get $entry dont_use] || $cell in $excluded || $cell ni $lef_cells || [dict exists $entry missing]} {
        lappend dont_use $cell
    }

    if {[dict get $entry filler] && ![dict get $entry decap]} { lappend fill_cells $cell }

    # delay cells are buffers with a footprint of their own
    if {$function eq "buf" && [string match *dly* [dict get $entry footprint]]} {
        lappend hold_cells $cell
        lappend dont_use $cell
    } elseif {$function ne "" && [kit::strength $cell] >= 2 && [kit::strength $cell] <= 16} {
        lappend clock_cells $cell
    }

    if {[llength $inputs] == 0 && [llength $outputs] == 1} {
        switch -- [dict get $entry pins [lindex $outputs 0] function] {
            1 { set tie_hi [list $cell [lindex $outputs 0]] }
            0 { set tie_lo [list $cell [lindex $outputs 0]] }
        }
    }

    if {[llength $inputs] == 1 && [llength $outputs] == 0 && [dict get $entry storage] eq "" && ![dict get $entry filler]} {
        set antenna_cell [list $cell [lindex $inputs 0]]
    }

    if {[dict get $entry scan]} { lappend scan_cells $cell }
    if {[dict get $entry storage] eq "ff" && [dict get $entry clear] ne "" && [llength $outputs] == 1} {
        if {[dict get $entry scan]} { lappend scan_flops $cell } else { lappend plain_flops $cell }
    }

    set test_pins 0
    dict for {name pin} [dict get $entry pins] {
        if {[dict exists $pin clock_gate_test_pin]} { incr test_pins }
    }
    if {[string match *posedge* [dict get $entry clock_gate]] && $test_pins == 1} {
        lappend clock_gates $cell
    }
}
set dont_use [lsort -unique $dont_use]

proc usable {names} {
    global dont_use
    set found {}
    foreach name $names {
        if {$name ni $dont_use} { lappend found $name }
    }
    return $found
}
set clock_cells [usable $clock_cells]

# chosen cells
# the scan flop and its plain twin have a clear and a single output; the clock gate has a test enable
set scan_flop [kit::smallest $cells [usable $scan_flops]]
set plain_flop ""
if {$scan_flop ne ""} {
    set scan_pins [lsort [dict keys [dict get $cells $scan_flop pins]]]
    set twins {}
    foreach cell [usable $plain_flops] {
        if {[lsort [concat [dict keys [dict get $cells $cell pins]] SCD SCE]] eq $scan_pins} { lappend twins $cell }
    }
    set plain_flop [kit::smallest $cells $twins]
}
set clock_gate [kit::smallest $cells $clock_gates]
foreach name {scan_flop plain_flop clock_gate tie_hi tie_lo antenna_cell} {
    if {![info exists $name] || [set $name] eq ""} {
        puts stderr "make_kit: no $name found in the Liberty files"
        exit 1
    }
}

# tracks
# the kit's track file is taken, except where it is finer than the layer's own pitch in the preferred direction
set channel [open [need [file join $librelane sg13g2_stdcell tracks.info]]]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} {
        lassign $line layer axis offset pitch
        dict set tracks $layer $axis [list $offset $pitch]
    }
}
close $channel
set track_lines {}
foreach layer $routing {
    set lef_layer [dict get $tech layers $layer]
    set preferred [expr {[dict get $lef_layer direction] eq "VERTICAL" ? "X" : "Y"}]
    set words [list make_tracks $layer]
    foreach axis {X Y} {
        set given [expr {[dict exists $tracks $layer $axis] ? [dict get $tracks $layer $axis] : {}}]
        if {$given eq "" || ($axis eq $preferred && [lindex $given 1] < [dict get $lef_layer pitch])} {
            set given [list [dict get $lef_layer offset] [dict get $lef_layer pitch]]
        }
        lassign $given offset pitch
        if {$axis eq $preferred} { dict set track_pitch $layer $pitch }
        set axis [string tolower $axis]
        lappend words -${axis}_offset $offset -${axis}_pitch $pitch
    }
    lappend track_lines [join $words]
}
set tracks_tcl [file join $out tracks.tcl]
write_file $tracks_tcl $track_lines

# layer rc per corner
# wire values come from the kit's nominal extraction rules, the file that the route step and sign-off
# extract with: resistance from the wire resistance table of the narrowest width, capacitance as below.
# Capacitance is spread to the corners by the kit's min and max rule sets, layer by layer, as the ratio
# of their summed tables of each metal over the substrate. Resistance stays nominal at every corner, as
# in the sign-off extraction
set rules_dir [file join $librelane openrcx]
set rules [kit::rules_tables [need [file join $rules_dir IHP_rcx_patterns.rules]]]
set levels [lsort -integer [dict keys $rules]]
if {[llength $levels] != [llength $routing]} {
    puts stderr "make_kit: the extraction rules describe [llength $levels] metals, the LEF [llength $routing] routing layers"
    exit 1
}

set nominal [kit::rules_capacitance [need [file join $rules_dir ihp-sg13g2.nom.magic.rules]]]
foreach rc {min nom max} {
    set sums [kit::rules_capacitance [need [file join $rules_dir ihp-sg13g2.$rc.magic.rules]]]
    foreach layer $routing level $levels {
        dict set spread $rc $layer [expr {[dict get $sums $level] / [dict get $nominal $level]}]
    }
}

# the slow corner may only add to the nominal rules
dict for {layer factor} [dict get $spread max] {
    if {$factor < 1.0} {
        puts stderr "make_kit: the max rules give $layer [format %.3f $factor] times the nominal capacitance"
        exit 1
    }
}

# wire capacitance
# a minimum-width wire is taken at its routing pitch, and each side's coupling plus fringe is read
# from the table at the spacing of its nearest neighbour. About a quarter of the next tracks beside
# the routed block's signal wires are taken, so the first track holds a neighbour with a chance of a
# quarter, the second with a quarter of the rest, and so on out to the table's last row, which also
# stands for no neighbour. The wire runs under the next signal layer up for half of its length, which
# mixes that layer's under table into the table over the substrate. The layer below is left out.
# Both shares were set on the routed pse_top with make check-rc. A fifth to a third of the next tracks
# were taken there, and its extraction read 4 to 10% more with the over and under tables than with the
# substrate table alone, which the half share matches on Metal3 and Metal4
set neighbour_share 0.25
set cover_share 0.5

# Metal2 takes a share of its own, 0.16. Over the 1,231 signal nets of 30 um and more with 80% of
# their length on Metal2, on the routed block of run 42 (layout D), the quarter read the flow's
# Metal2 capacitance 1.123 times the extraction's, and the layers above within 6%
set layer_neighbour_share {Metal2 0.16}

# the router packs Metal4 at its minimum pitch (width plus the first row's spacing), not on its 0.48 um tracks
set packed_layers {Metal4}

# signal wires run on Metal2 to Metal5
set signal_layers [lrange $routing 1 4]

proc side_capacitance {rows width pitch share} {
    set last [lindex $rows end 0]
    set total 0.0
    set free 1.0
    for {set track 1} {$track * $pitch - $width <= $last} {incr track} {
        set total [expr {$total + $free * $share * [kit::rules_side_capacitance $rows [expr {$track * $pitch - $width}]]}]
        set free [expr {$free * (1 - $share)}]
    }
    return [expr {$total + $free * [kit::rules_side_capacitance $rows $last]}]
}

foreach layer $routing level $levels {
    lassign [kit::rules_rows $rules $level "over 0"] width rows
    set pitch [dict get $track_pitch $layer]
    if {$layer in $packed_layers} {
        set pitch [expr {$width + [lindex $rows 0 0]}]
    }
    set mix [list "over 0" 1.0]
    if {[lindex $routing $level] in $signal_layers} {
        set mix [list "over 0" [expr {1 - $cover_share}] "under [expr {$level + 1}]" $cover_share]
    }
    set layer_share $neighbour_share
    if {[dict exists $layer_neighbour_share $layer]} {
        set layer_share [dict get $layer_neighbour_share $layer]
    }
    set capacitance 0.0
    foreach {pattern share} $mix {
        lassign [kit::rules_rows $rules $level $pattern] width rows
        set capacitance [expr {$capacitance + 2 * $share * [side_capacitance $rows $width $pitch $layer_share]}]
    }
    set resistance [lindex [kit::rules_rows $rules $level "resover 0"] 1 0 3]
    dict set wire_nominal $layer [list $resistance $capacitance]
}

# vias
# the kit's set-up gives a tenth of the cut resistance in its tech LEF, which the extractor uses, so
# the larger of the two is taken (the LEF in ohms, the set-up in kohms)
set channel [open [need [file join $librelane config.tcl]]]
set config [read $channel]
close $channel
set via_r [dict create]
foreach line [split $config \n] {
    if {[regexp {^\s*dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $line -> via value]} {
        set lef_value 0.0
        if {[dict exists $tech layers $via resistance]} {
            set lef_value [expr {[dict get $tech layers $via resistance] / 1000.0}]
        }
        dict set via_r $via [expr {max($value, $lef_value)}]
    }
}

# the kit gives no estimate for whole nets, so the platform's fitted wire values are taken
set channel [open [need [file join $platform setRC.tcl]]]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind resistance capacitance]} {
        dict set wire_rc $kind [list $resistance $capacitance]
    }
}
close $channel
if {![info exists wire_rc] || [dict size $wire_rc] != 2} {
    puts stderr "make_kit: no signal and clock wire values in $platform/setRC.tcl"
    exit 1
}

# vias count between routing layers only
set layer_order [dict keys [dict get $tech layers]]
set routing_vias {}
foreach below [lrange $layer_order 0 end-2] via [lrange $layer_order 1 end-1] above [lrange $layer_order 2 end] {
    if {$below in $routing && $above in $routing} { lappend routing_vias $via }
}
proc rc_lines {corner rc} {
    global wire_nominal via_r spread wire_rc signal_layers routing_vias
    set option [expr {$corner eq "" ? "" : "-corner $corner "}]
    set lines {}
    dict for {layer values} $wire_nominal {
        lassign $values resistance capacitance
        lappend lines [format "set_layer_rc %s-layer %s -resistance %.6g -capacitance %.6g" $option $layer \
            $resistance [expr {$capacitance * [dict get $spread $rc $layer]}]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap layer $signal_layers { dict get $spread $rc $layer }]] / [llength $signal_layers]}]
    foreach kind {signal clock} {
        lassign [dict get $wire_rc $kind] resistance capacitance
        lappend lines [format "set_wire_rc %s-%s -resistance %.6g -capacitance %.6g" \
            $option $kind $resistance [expr {$capacitance * $mean}]]
    }
    dict for {via resistance} $via_r {
        if {$via ni $routing_vias} continue
        lappend lines [format "set_layer_rc %s-via %s -resistance %.6g" $option $via $resistance]
    }
    return $lines
}

# a session may name its corners by role or by the kit's names; each block applies to the one it has
set all_corners {}
foreach role $roles {
    set name $corner_name($role)
    lappend all_corners "# $name, $corner_rc($role) rc" \
        "foreach kit_rc_corner {$name $role} \{" \
        "    if {\[sta::find_scene \$kit_rc_corner\] eq \"NULL\"} continue" \
        "    incr kit_rc_applied"
    foreach line [rc_lines {$kit_rc_corner} $corner_rc($role)] { lappend all_corners "    $line" }
    lappend all_corners "\}" ""
    set rc_corner($name) [file join $out rc_$name.tcl]
    write_file $rc_corner($name) [rc_lines "" $corner_rc($role)]
}
set rc_tcl [file join $out rc.tcl]
write_file $rc_tcl [list "set kit_rc_applied 0" "" {*}$all_corners \
    "if {\$kit_rc_applied == 0} \{" \
    "    error \"rc.tcl: the session defines none of the corners [join $roles {, }] or [join [lmap role $roles { set corner_name($role) }] {, }]; source a file of ::kit_rc_corner_tcl instead\"" \
    "\}"]

# gds
set gds [list [need [file join $cell_dir gds sg13g2_stdcell.gds]]]
foreach macro $macros { lappend gds [need [file join $sram_dir gds $macro.gds]] }

# kit.tcl
set lines [list \
    [list set ::kit_root $kit] \
    [list set ::kit_tech_lef $tech_lef] \
    [list set ::kit_cell_lef $cell_lef] \
    [list set ::kit_macro_lefs $macro_lefs] \
    [list set ::kit_macro_cells $macros] \
    [list set ::kit_corner_names [lmap role $roles { set corner_name($role) }]]]
foreach role $roles {
    lappend lines [list set ::kit_corner($role) $corner_name($role)]
    lappend lines [list set ::kit_libs($role) $kit_libs($role)]
}
lappend lines [list set ::kit_rc_tcl $rc_tcl]
foreach role $roles {
    lappend lines [list set ::kit_rc_corner_tcl($corner_name($role)) $rc_corner($corner_name($role))]
}
lappend lines \
    [list set ::kit_dont_use $dont_use] \
    [list set ::kit_clock_cells $clock_cells] \
    [list set ::kit_hold_cells $hold_cells] \
    [list set ::kit_fill_cells $fill_cells] \
    [list set ::kit_scan_cells $scan_cells] \
    [list set ::kit_tie_hi $tie_hi] \
    [list set ::kit_tie_lo $tie_lo] \
    [list set ::kit_antenna_cell $antenna_cell] \
    [list set ::kit_site $site] \
    [list set ::kit_scan_flop $scan_flop] \
    [list set ::kit_plain_flop $plain_flop] \
    [list set ::kit_clock_gate $clock_gate] \
    [list set ::kit_gds $gds] \
    [list set ::kit_tracks_tcl $tracks_tcl]
write_file [file join $out kit.tcl] $lines

# summary
set summary {}
foreach {label list} [list "dont use" $dont_use "clock cells" $clock_cells "hold cells" $hold_cells \
        "fill cells" $fill_cells "scan cells" $scan_cells] {
    lappend summary [format "%-12s %3d  %s" $label [llength $list] [join $list]]
}
foreach {label value} [list "scan flop" $scan_flop "plain flop" $plain_flop "clock gate" $clock_gate \
        "tie high" $tie_hi "tie low" $tie_lo "antenna" $antenna_cell "site" $site] {
    lappend summary [format "%-12s      %s" $label $value]
}
write_file [file join $out cells.txt] $summary
puts [join $summary \n]
