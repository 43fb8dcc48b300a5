set checks_dir [file dirname [file normalize [info script]]]

# cells modelled by hand in tb/
set own_cell_models {sg13g2_slgcp_1}

proc liberty_read {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text

  set cells [dict create]
  set depth 0
  set cell ""
  set group ""
  foreach line [split $text "\n"] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      dict set cells $cell pins {}
      dict set cells $cell state {}
    } elseif {$depth == 2 && $cell ne ""} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set group [list pin $name]
        dict set cells $cell pins $name {direction "" function ""}
      } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> kind state state_n]} {
        set group [list $kind]
        dict set cells $cell state [dict create kind $kind names [list $state $state_n]]
      } elseif {[regexp {^\s*statetable\s*\(} $line]} {
        set group ""
        dict set cells $cell state [dict create kind statetable]
      } else {
        set group ""
      }
    } elseif {$depth == 3 && $group ne "" && [regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> key value]} {
      if {[lindex $group 0] eq "pin"} {
        if {$key in {direction function}} {
          dict set cells $cell pins [lindex $group 1] $key $value
        }
      } else {
        dict set cells $cell state $key $value
      }
    }
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$depth < 3} {
      set group ""
    }
    if {$depth < 2} {
      set cell ""
    }
  }
  return $cells
}

proc liberty_expression {text} {
  set text [string trim $text]
  if {![regexp {^[A-Za-z0-9_ !*+^()]+$} $text]} {
    error "Liberty function \"$text\" uses an operator that has no translation here"
  }
  regsub -all {\m([01])\M} $text {1'b\1} text
  return [string map {! ~ * & + |} $text]
}

# cells whose one output follows their one input: 0 for a buffer, 1 for an inverter
proc liberty_pass_cells {cells} {
  set pass [dict create]
  dict for {cell info} $cells {
    if {[dict get $info state] ne ""} {
      continue
    }
    set inputs {}
    set functions {}
    dict for {pin attributes} [dict get $info pins] {
      switch [dict get $attributes direction] {
        input {lappend inputs $pin}
        output {lappend functions [string map {" " ""} [dict get $attributes function]]}
      }
    }
    if {[llength $inputs] != 1 || [llength $functions] != 1} {
      continue
    }
    set input [lindex $inputs 0]
    set function [lindex $functions 0]
    if {$function in [list $input ($input)]} {
      dict set pass $cell 0
    } elseif {$function in [list !$input !($input) ($input)' $input']} {
      dict set pass $cell 1
    }
  }
  return $pass
}

# cells instantiated by the netlists that the Liberty file describes
proc netlist_cells {cells netlists} {
  set used [dict create]
  foreach netlist $netlists {
    set file [open $netlist]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+[^\s=(]} $line -> name] && [dict exists $cells $name]} {
        dict set used $name 1
      }
    }
    close $file
  }
  return [lsort [dict keys $used]]
}

proc cell_model {name info} {
  set pins [dict get $info pins]
  set state [dict get $info state]
  set lines [list "module $name ([join [dict keys $pins] {, }]);"]
  dict for {pin attributes} $pins {
    set direction [dict get $attributes direction]
    if {$direction ni {input output inout}} {
      error "$name: pin $pin is $direction"
    }
    lappend lines "  $direction $pin;"
  }

  if {$state ne ""} {
    set kind [dict get $state kind]
    if {$kind eq "statetable"} {
      error "$name is described by a state table, so its model must be written by hand"
    }
    lassign [dict get $state names] state_name state_name_n
    set clear [expr {[dict exists $state clear] ? [liberty_expression [dict get $state clear]] : "1'b0"}]
    set preset [expr {[dict exists $state preset] ? [liberty_expression [dict get $state preset]] : "1'b0"}]
    set both_on "1'bx"
    set both_on_n "1'bx"
    foreach {key variable} {clear_preset_var1 both_on clear_preset_var2 both_on_n} {
      if {[dict exists $state $key]} {
        set $variable [dict get {L 1'b0 H 1'b1 N 1'bx T 1'bx X 1'bx} [dict get $state $key]]
      }
    }
    # Flops and latches have no delay and turn an unknown clock, enable, clear or preset
    # into X, where the kit's primitives would keep a value.
    lappend lines "  reg $state_name;" \
      "  wire clear = $clear;" \
      "  wire preset = $preset;" \
      "  wire $state_name_n = (clear === 1'b1 && preset === 1'b1) ? $both_on_n : ~$state_name;"

    if {$kind eq "ff"} {
      lappend lines "  wire clock = [liberty_expression [dict get $state clocked_on]];" \
        "  wire next_state = [liberty_expression [dict get $state next_state]];" \
        "" \
        "  always @(posedge clock or posedge clear or posedge preset) begin" \
        "    if (clear === 1'b1 || preset === 1'b1) begin" \
        "      $state_name <= (clear === 1'b1 && preset === 1'b1) ? $both_on : preset;" \
        "    end else if (clear === 1'b0 && preset === 1'b0 && clock === 1'b1) begin" \
        "      $state_name <= next_state;" \
        "    end else if ($state_name !== next_state || clear !== 1'b0 || preset !== 1'b0) begin" \
        "      $state_name <= 1'bx;" \
        "    end" \
        "  end"
    } else {
      lappend lines "  wire enable = [liberty_expression [dict get $state enable]];" \
        "  wire data_in = [liberty_expression [dict get $state data_in]];" \
        "" \
        "  always @* begin" \
        "    if (clear === 1'b1 || preset === 1'b1) begin" \
        "      $state_name = (clear === 1'b1 && preset === 1'b1) ? $both_on : preset;" \
        "    end else if (clear === 1'b0 && preset === 1'b0 && enable === 1'b1) begin" \
        "      $state_name = data_in;" \
        "    end else if (enable !== 1'b0 || clear !== 1'b0 || preset !== 1'b0) begin" \
        "      $state_name = ($state_name === data_in && clear === 1'b0 && preset === 1'b0) ? data_in : 1'bx;" \
        "    end" \
        "  end"
    }
    lappend lines ""
  }

  dict for {pin attributes} $pins {
    if {[dict get $attributes direction] eq "output" && [dict get $attributes function] ne ""} {
      lappend lines "  assign $pin = [liberty_expression [dict get $attributes function]];"
    }
  }
  lappend lines "endmodule" ""
  return [join $lines "\n"]
}

# Writes models of the cells that the netlists use, less those in own_models, and
# returns their names.
proc write_cell_models {cells netlists own_models path} {
  set names {}
  set text ""
  foreach name [netlist_cells $cells $netlists] {
    if {$name in $own_models} {
      continue
    }
    append text [cell_model $name [dict get $cells $name]] "\n"
    lappend names $name
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $names
}

# the kit's SRAM models and the hand-written cells, for a simulator's file list
proc macro_models {} {
  set sram_dir [file join $::kit_root libs.ref sg13g2_sram verilog]
  set lines [list +define+FUNCTIONAL [file join $sram_dir RM_IHPSG13_1P_core_behavioral_bm_bist.v]]
  foreach macro $::kit_macro_cells {
    lappend lines [file join $sram_dir $macro.v]
  }
  foreach cell $::own_cell_models {
    lappend lines [file join [file dirname $::checks_dir] tb $cell.v]
  }
  return $lines
}
