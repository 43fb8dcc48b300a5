namespace eval kit {}

# liberty: cell attributes, pins and storage groups
# groups are tracked by brace depth, which holds because no quoted value in the kit's files contains a brace
proc kit::liberty_cells {path} {
    set cells [dict create]
    set depth 0
    set cell ""
    set group ""
    set names {}
    set in_comment 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {$in_comment} {
            set end [string first "*/" $line]
            if {$end < 0} continue
            set line [string range $line [expr {$end + 2}] end]
            set in_comment 0
        }
        regsub -all {/\*.*?\*/} $line "" line
        set start [string first "/*" $line]
        if {$start >= 0} {
            set line [string range $line 0 [expr {$start - 1}]]
            set in_comment 1
        }

        if {[regexp {^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{} $line -> kind label]} {
            set label [string map {\" ""} $label]
            if {$depth == 1 && $kind eq "cell"} {
                set cell $label
                dict set cells $cell [dict create area 0 dont_use 0 footprint "" filler 0 decap 0 \
                    clock_gate "" scan 0 pins {} storage "" clear "" next_state ""]
            } elseif {$depth == 2 && $cell ne ""} {
                set group $kind
                set names [split [string map {" " ""} $label] ,]
                if {$kind eq "test_cell"} {
                    dict set cells $cell scan 1
                } elseif {$kind in {ff latch statetable}} {
                    dict set cells $cell storage $kind
                } elseif {$kind in {pin bus}} {
                    foreach name $names { dict set cells $cell pins $name [dict create direction "" function ""] }
                }
            }
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> key value]} {
            if {$depth == 2 && $cell ne ""} {
                switch -- $key {
                    area { dict set cells $cell area $value }
                    dont_use { dict set cells $cell dont_use [string is true -strict $value] }
                    cell_footprint { dict set cells $cell footprint $value }
                    is_filler_cell { dict set cells $cell filler [string is true -strict $value] }
                    is_decap_cell { dict set cells $cell decap [string is true -strict $value] }
                    clock_gating_integrated_cell { dict set cells $cell clock_gate $value }
                }
            } elseif {$depth == 3 && $cell ne "" && $group in {pin bus}} {
                if {$key in {direction function three_state clock clock_gate_test_pin clock_gate_enable_pin}} {
                    foreach name $names { dict set cells $cell pins $name $key $value }
                }
            } elseif {$depth == 3 && $cell ne "" && $group eq "ff"} {
                if {$key in {clear next_state}} { dict set cells $cell $key $value }
            }
        }

        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth < 2} { set cell "" }
        if {$depth < 3} { set group "" }
    }
    close $channel
    return $cells
}

# pins of one direction, in the order Liberty gives them
proc kit::pins {cells cell direction} {
    set found {}
    dict for {name pin} [dict get $cells $cell pins] {
        if {[dict get $pin direction] eq $direction} { lappend found $name }
    }
    return $found
}

# buf, inv or "" for a cell with one input and one output
proc kit::single_function {cells cell} {
    set inputs [kit::pins $cells $cell input]
    set outputs [kit::pins $cells $cell output]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return "" }
    set output [dict get $cells $cell pins [lindex $outputs 0]]
    if {[dict exists $output three_state]} { return "" }
    set function [string map {" " "" "(" "" ")" ""} [dict get $output function]]
    set input [lindex $inputs 0]
    if {$function eq $input} { return buf }
    if {$function in [list "!$input" "${input}'"]} { return inv }
    return ""
}

# drive strength from the size suffix of a cell name
proc kit::strength {cell} {
    if {[regexp {_(\d+)$} $cell -> size]} { return $size }
    return 0
}

# smallest cell of a list by area
proc kit::smallest {cells names} {
    set best ""
    foreach name $names {
        if {$best eq "" || [dict get $cells $name area] < [dict get $cells $best area]} { set best $name }
    }
    return $best
}

# lef: site, routing layers in order and macro names
proc kit::lef_read {path} {
    set result [dict create sites {} layers {} macros {}]
    set channel [open $path]
    set section ""
    set name ""
    while {[gets $channel line] >= 0} {
        set line [string trim [regsub {#.*} $line ""]]
        if {[regexp {^(SITE|LAYER|MACRO)\s+(\S+)$} $line -> section name]} {
            switch $section {
                SITE { dict set result sites $name {} }
                LAYER { dict set result layers $name [dict create type "" direction "" pitch "" offset ""] }
                MACRO { dict lappend result macros $name }
            }
            continue
        }
        if {[regexp {^END\s+(\S+)$} $line -> ended] && $ended eq $name} {
            set section ""
            continue
        }
        if {$section eq "SITE" && [regexp {^CLASS\s+(\S+)} $line -> class]} {
            dict set result sites $name class $class
        } elseif {$section eq "SITE" && [regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set result sites $name size [list $width $height]
        } elseif {$section eq "LAYER" && [regexp {^(TYPE|DIRECTION|PITCH|OFFSET)\s+(\S+)} $line -> key value]} {
            dict set result layers $name [string tolower $key] $value
        } elseif {$section eq "LAYER" && [regexp {^RESISTANCE\s+([-+.eE0-9]+)\s*;} $line -> value]} {
            dict set result layers $name resistance $value
        }
    }
    close $channel
    return $result
}

proc kit::routing_layers {lef} {
    set found {}
    dict for {name layer} [dict get $lef layers] {
        if {[dict get $layer type] eq "ROUTING"} { lappend found $name }
    }
    return $found
}

# openrcx rules: summed coupling and fringe capacitance of each metal over the substrate
proc kit::rules_capacitance {path} {
    set sums [dict create]
    set metal ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Metal\s+(\d+)\s+OVER\s+0\s*$} $line -> metal]} {
            dict set sums $metal 0.0
            continue
        }
        if {[string match "END DIST*" $line]} {
            set metal ""
            continue
        }
        if {$metal ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line spacing coupling fringe
            dict set sums $metal [expr {[dict get $sums $metal] + $coupling + $fringe}]
        }
    }
    close $channel
    return $sums
}

# openrcx rules: rows of every table by metal, pattern and wire width
# a pattern reads "over 2", "under 4", "over 2 under 4" or "resover 0", and a row holds the spacing,
# coupling, fringe and resistance
proc kit::rules_tables {path} {
    set tables [dict create]
    set pattern ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\s+(\d+)(\s+UNDER\s+\d+)?$} $line -> metal kind level above]} {
            set pattern [string tolower [concat $kind $level $above]]
        } elseif {[string match "Metal *" $line]} {
            set pattern ""
        } elseif {$pattern ne "" && [regexp {^DIST\s+count\s+\d+\s+width\s+(\S+)} $line -> width]} {
            set rows {}
        } elseif {$pattern ne "" && [string match "END DIST*" $line]} {
            dict set tables $metal $pattern $width $rows
        } elseif {$pattern ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lappend rows $line
        }
    }
    close $channel
    return $tables
}

# width and rows of a pattern's narrowest wire
proc kit::rules_rows {tables metal pattern} {
    if {![dict exists $tables $metal $pattern]} {
        error "the extraction rules have no table for metal $metal $pattern"
    }
    set widths [dict get $tables $metal $pattern]
    set width [lindex [lsort -real [dict keys $widths]] 0]
    set rows [lsort -real -index 0 [dict get $widths $width]]
    if {[llength $rows] == 0} {
        error "the extraction rules have an empty table for metal $metal $pattern"
    }
    return [list $width $rows]
}

# coupling plus fringe of one side at a spacing, linear between rows and
# held at the first and last row, as the extractor reads the table
proc kit::rules_side_capacitance {rows spacing} {
    lassign [lindex $rows 0] first coupling fringe
    if {$spacing <= $first} {
        return [expr {$coupling + $fringe}]
    }
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        lassign $lower near near_coupling near_fringe
        lassign $upper far far_coupling far_fringe
        if {$spacing <= $far} {
            set weight [expr {($spacing - $near) / ($far - $near)}]
            return [expr {($near_coupling + $near_fringe) * (1 - $weight) + ($far_coupling + $far_fringe) * $weight}]
        }
    }
    lassign [lindex $rows end] last coupling fringe
    return [expr {$coupling + $fringe}]
}
