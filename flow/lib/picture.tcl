source [file join [file dirname [info script]] .. [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "pse"}] setup.tcl]
source $kit_tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, no wires, grid or fill
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
