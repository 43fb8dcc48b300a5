# A close view of an ECO's cells and rerouted nets on the routed block:
# the added cells in magenta, the nets that the ECO routed again in yellow,
# and the rest of the block in grey.
source [file join [file dirname [info script]] .. [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "pse"}] setup.tcl]
source $kit_tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set prefix $::env(PICTURE_PREFIX)
set registers [split $::env(PICTURE_REGISTERS) " "]

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "${prefix}*" $name] || $name in $registers} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  error "picture: no cell named ${prefix}* or [join $registers {, }]"
}

set stream [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $stream]] \n]
close $stream

# the view: the added cells and the nets' wires, with a margin
set x0 ""
foreach inst $added {
  set box [$inst getBBox]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
}
set margin [expr {60 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  ord::dbu_to_microns $value
}]

foreach inst $added {
  gui::highlight_inst [$inst getName] 3
}
foreach name $nets {
  if {[$block findNet $name] ne "NULL"} {
    gui::highlight_net $name 1
  }
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}] $::env(PICTURE_PNG)
puts "picture: [llength $added] added cells, [llength $nets] nets"
