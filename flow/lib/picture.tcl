source [file join [file dirname [info script]] .. [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "pse"}] setup.tcl]
source $kit_tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# without the gui, cells and macros in grey
if {![gui::enabled]} {
  set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
  save_image -width $width -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
  exit
}

# units by instance name
# The order matters, because the solve array sits inside the shadow loop.
set units {
  u_loop.u_solve solve
  u_loop {shadow loop}
  u_ingress ingress
  u_normalize normalizer
  u_integrate integrator
  g_relax relaxation
  u_egress egress
  u_regs registers
  u_config_sync registers
}
array set unit {}
array set spare_cells {}
set unnamed {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $name
  }
  if {[regexp {^(spare_[a-z]+[0-9]?_[0-9]+)_} $name -> group]} {
    lappend spare_cells($group) $inst
    continue
  }
  foreach {prefix label} $units {
    if {[string equal -length [string length $prefix] $prefix $name] && [string index $name [string length $prefix]] in {. \\ [}} {
      set unit($name) $label
      break
    }
  }
  if {![info exists unit($name)]} {
    lappend unnamed $name
  }
}
set named [expr {[array size unit] - [llength $macros]}]

# units by connection
# Synthesis keeps hierarchical names on registers and macros only. A cell
# takes the unit that most of its labelled loads have, so the logic in front
# of a register or an SRAM goes with it, and a cell that drives nothing
# labelled takes its neighbours' unit. Clock, reset and enable trees are left
# out by the fanout limit and stay grey.
set fanout_limit 16
array set loads {}
array set members {}
array set nets_of {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
    continue
  }
  set id [$net getId]
  set driver ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    lappend members($id) $name
    lappend nets_of($name) $id
    if {[$iterm isOutputSignal]} {
      set driver $name
    }
  }
  if {$driver ne ""} {
    lappend loads($driver) {*}[lsearch -all -inline -exact -not $members($id) $driver]
  }
}

proc vote {names} {
  set votes [dict create]
  foreach name $names {
    if {[info exists ::unit($name)]} {
      dict incr votes $::unit($name)
    }
  }
  if {[dict size $votes] == 0} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

foreach way {loads members} {
  while {[llength $unnamed] > 0} {
    set left {}
    foreach name $unnamed {
      set neighbours {}
      if {$way eq "loads" && [info exists loads($name)]} {
        set neighbours $loads($name)
      } elseif {$way eq "members" && [info exists nets_of($name)]} {
        foreach id $nets_of($name) {
          lappend neighbours {*}$members($id)
        }
      }
      set label [vote $neighbours]
      if {$label eq ""} {
        lappend left $name
      } else {
        set unit($name) $label
      }
    }
    if {[llength $left] == [llength $unnamed]} {
      break
    }
    set unnamed $left
  }
}
puts "picture: $named cells named by unit, [expr {[array size unit] - [llength $macros] - $named}] joined by connection, [llength $unnamed] left grey"

# colours
# The highlight groups have fixed colours (green, yellow, cyan, magenta, red,
# dark green, dark magenta, blue), so the large units take the bright ones.
# The legend gives the dark ones as they come out on the black ground.
set groups {
  ingress 6 #a040a0
  {shadow loop} 2 #00ffff
  solve 3 #ff00ff
  normalizer 0 #00ff00
  integrator 4 #ff0000
  relaxation 1 #ffff00
  egress 7 #5050e0
  registers 5 #2e8b2e
}
foreach {label group color} $groups {
  set group_of($label) $group
}
foreach name [array names unit] {
  if {$name ni $macros} {
    gui::highlight_inst $name $group_of($unit($name))
  }
}

# legend below the die
set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set right [ord::dbu_to_microns [$die xMax]]
set top_edge [ord::dbu_to_microns [$die yMax]]
set legend_height [expr {0.07 * ($top_edge - $bottom)}]
set entries [lmap {label group color} $groups { list $label $color }]
if {[array size spare_cells]} {
  lappend entries [list "+ spares" #ffffff]
}
set step [expr {($right - $left) / [llength $entries]}]
set x [expr {$left + $step / 2}]
foreach entry $entries {
  gui::add_label $x [expr {$bottom - $legend_height / 2}] [lindex $entry 0] center [lindex $entry 1] 12
  set x [expr {$x + $step}]
}

# spare groups, which the highlight groups have no colour left for
foreach group [array names spare_cells] {
  set boxes [lmap inst $spare_cells($group) { $inst getBBox }]
  set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2}]]
  set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2}]]
  gui::add_label $x $y "+" center #ffffff 14
}

# macro names
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[regexp {g_relax\\?\[(\d+)\\?\]\.u_relax\.u_line_(a|b)} $name -> stage line]} {
    set text "stage $stage, line [string toupper $line]"
  } elseif {[regexp {u_coef_(hi|lo)} $name -> half]} {
    set text "coefficients, $half"
  } else {
    set text "gradient line"
  }
  gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $text center #c0c0c0 10
}

# cells and macros, no wires, grid, fill or blockages
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
save_image -area [list $left [expr {$bottom - $legend_height}] $right $top_edge] -width $picture_width $::env(PICTURE_PNG)
