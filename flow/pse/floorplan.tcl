# starting area, every flop counted as a scan flop
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $kit_scan_flop]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach register [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {[$master isCore] && [$master findMTerm SCE] eq "NULL"} {
    set cell_area [expr {$cell_area + $scan_flop_area - [$master getWidth] * [$master getHeight]}]
  }
}
set dbu_per_um2 [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
set cell_area [expr {$cell_area / $dbu_per_um2}]
set macro_area [expr {$macro_area / $dbu_per_um2}]

# outline
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit_site] ne "NULL"} {
    set site [$lib findSite $kit_site]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The margins are whole sites and rows, and both are whole routing pitches
# (0.48 um across, 0.42 um up), so the core corner and all that is snapped
# to it stay on the tracks.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# die height h from (1.6 h - 2 margin_x) (h - 2 margin_y) = core area
# An outline fixed at RTL freeze (core_rows, core_sites) stands whatever the
# netlist: the 140 MHz netlist's 1,492 um2 of extra cells gave a die 6.24 um
# wider and 3.78 um taller.
if {[info exists core_rows] && [info exists core_sites]} {
  set rows $core_rows
  set sites $core_sites
} else {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set b [expr {2 * $margin_x + 2 * $margin_y * $aspect_ratio}]
  set c [expr {4 * $margin_x * $margin_y - $core_target}]
  set die_height [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
  set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
  set sites [expr {round(($aspect_ratio * ($rows * $row_height + 2 * $margin_y) - 2 * $margin_x) / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_tracks_tcl

puts [format "outline: die %.2f x %.2f um (%.4f mm2, %.3f:1), core %.2f x %.2f um (%.4f mm2)" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts [format "starting point: cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by role
# A stage's macros sit in u_relax_N or in g_relax[N] of a generate loop.
proc macro_role {name} {
  if {[regexp {u_coef_(lo|hi)} $name -> half]} {
    return coef_$half
  }
  if {[regexp {u_grad_line} $name]} {
    return grad_line
  }
  if {[regexp {relax_?\\?\[?(\d+)\\?\]?.*u_line_(a|b)} $name -> stage line]} {
    return stage${stage}_$line
  }
  return ""
}
foreach macro [macro_instances] {
  set role [macro_role [$macro getName]]
  if {$role eq ""} {
    error "macro [$macro getName] has no place in the floorplan"
  }
  if {[info exists macro_of($role)]} {
    error "macros [$macro_of($role) getName] and [$macro getName] both take the place of $role"
  }
  set macro_of($role) $macro
}
set roles {coef_lo coef_hi grad_line}
for {set stage 0} {$stage < $relax_stages} {incr stage} {
  lappend roles stage${stage}_a stage${stage}_b
}
foreach role $roles {
  if {![info exists macro_of($role)]} {
    error "no macro takes the place of $role"
  }
}
if {[array size macro_of] != [llength $roles]} {
  error "[array size macro_of] macros for [llength $roles] places, with $relax_stages relaxation stages"
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc macro_height {role} {
  return [microns [[$::macro_of($role) getMaster] getHeight]]
}
proc macro_width {role} {
  return [microns [[$::macro_of($role) getMaster] getWidth]]
}

# A macro's pins all lie on its south edge in R0, so R0 faces the pins south
# and MX faces them north. Every y is on the row grid and every x on the site
# grid, which keeps macro edges on rows and pins on vertical tracks.
proc put_macro {role x y orient} {
  set x [snap_down $x $::core_x0 $::site_width]
  set y [snap_down $y $::core_y0 $::row_height]
  set inst $::macro_of($role)
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set ::macro_y0($role) $y
  set ::macro_y1($role) [expr {$y + [macro_height $role]}]
}

# columns
set column_width [expr {max([macro_width coef_lo], [macro_width grad_line])}]
set column_channel 60.0
set east_x [snap_down [expr {$core_x1 - $column_width}] $core_x0 $site_width]
set middle_x [snap_down [expr {$east_x - $column_channel - $column_width}] $core_x0 $site_width]
set west_strip [expr {$middle_x - $core_x0}]
puts [format "west strip %.1f um, columns at x %.2f and %.2f" $west_strip $middle_x $east_x]

# Channel heights. The solve array (nine 12x12 multipliers and the adder tree,
# about 0.12 mm2 with scan) fills 784 x 240 um at the placement density. A
# relaxation stage holds 0.09 mm2 of cells with scan, about a fifth more once
# the tree and the repairs are in, and needs 0.17 mm2 of rows at the placement
# density, so its channel is 250 um (230 um of rows between the halos).
set solve_channel 240.0
set stage_channel 250.0

# middle column, south to north
put_macro coef_lo $middle_x $core_y0 MX
put_macro coef_hi $middle_x [snap_up [expr {$macro_y1(coef_lo) + $solve_channel}] $core_y0 $row_height] R0
put_macro stage0_a $middle_x [expr {$core_y1 - [macro_height stage0_a]}] R0
put_macro stage0_b $middle_x [expr {$macro_y0(stage0_a) - $stage_channel - [macro_height stage0_b]}] MX

# The gradient line macro sits back to back with stage 0's south macro, two
# rows apart, so that the integrator gets the rest of the column.
put_macro grad_line $middle_x [expr {$macro_y0(stage0_b) - 2 * $row_height - [macro_height grad_line]}] R0
set integrator_channel [expr {$macro_y0(grad_line) - $macro_y1(coef_hi)}]
puts [format "middle column channels: solve %.1f, integrator %.1f, stage 0 %.1f um" \
  [expr {$macro_y0(coef_hi) - $macro_y1(coef_lo)}] $integrator_channel \
  [expr {$macro_y0(stage0_a) - $macro_y1(stage0_b)}]]
if {$integrator_channel < 100} {
  error "integrator channel of $integrator_channel um is too small for the core"
}

# east column, stage 1 at the north edge and stage 2 at the south edge
put_macro stage1_a $east_x [expr {$core_y1 - [macro_height stage1_a]}] R0
put_macro stage1_b $east_x [expr {$macro_y0(stage1_a) - $stage_channel - [macro_height stage1_b]}] MX
set egress_y0 $core_y0
if {$relax_stages > 2} {
  put_macro stage2_a $east_x $core_y0 MX
  put_macro stage2_b $east_x [snap_up [expr {$macro_y1(stage2_a) + $stage_channel}] $core_y0 $row_height] R0
  set egress_y0 $macro_y1(stage2_b)
}
set egress_y1 $macro_y0(stage1_b)
puts [format "east column: egress gap %.1f um" [expr {$egress_y1 - $egress_y0}]]

# halos and rows
# The pin edges keep 10 um free for pin access and the hold cells in front of
# the pins, and the sides keep 5 um beside the column channel.
set halo_x 5.0
set halo_y 10.0
foreach macro [macro_instances] {
  $macro setHalo [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# The column channel carries the clock trunk and the register slices past the
# macros. A soft blockage keeps the placer's logic out of it, while repair and
# the tree may still use it.
set blockage [odb::dbBlockage_create $block \
  [dbu [expr {$middle_x + $column_width}]] [dbu $core_y0] [dbu $east_x] [dbu $core_y1]]
$blockage setSoft

# read capture bands
# The registers that take an SRAM's read data, directly or through buffers,
# stay in a band in front of its pins. The read leaves about 1.1 ns for that
# wire at the slow corner, and a capture register that the placer drew behind
# the macro lost half of it on the route round the macro's end. The placement
# stage adds the registers that drive the SRAM's inputs and that its first
# placement put behind the macro.
set capture_depth 30.0
proc read_registers {macro} {
  set registers [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {[get_property $cell is_sequential]} {
        dict set registers [$inst getName] $inst
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [dict values $registers]
}
foreach role $roles {
  set macro $macro_of($role)
  set x0 [microns [[$macro getBBox] xMin]]
  set x1 [microns [[$macro getBBox] xMax]]
  if {[$macro getOrient] eq "R0"} {
    set y1 [expr {$macro_y0($role) - $halo_y}]
    set y0 [expr {$y1 - $capture_depth}]
  } else {
    set y0 [expr {$macro_y1($role) + $halo_y}]
    set y1 [expr {$y0 + $capture_depth}]
  }
  set registers [read_registers $macro]
  set region [odb::dbRegion_create $block capture_$role]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region capture_$role]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "capture band %s: %d registers in %.1f x %.1f um" $role [llength $registers] [expr {$x1 - $x0}] $capture_depth]
}

# spare cell areas
# Each is a rectangle of rows, between the halos of the macros around it.
set column_x1 [expr {$middle_x + $column_width}]
proc channel {x0 x1 below above} {
  return [list $x0 [expr {$::macro_y1($below) + $::halo_y}] $x1 [expr {$::macro_y0($above) - $::halo_y}]]
}
set spare_areas [list \
  west [list $core_x0 $core_y0 [expr {$middle_x - $halo_x}] $core_y1] \
  solve [channel $middle_x $column_x1 coef_lo coef_hi] \
  integrator [channel $middle_x $column_x1 coef_hi grad_line] \
  stage0 [channel $middle_x $column_x1 stage0_b stage0_a] \
  column [list [expr {$column_x1 + $halo_x}] $core_y0 [expr {$east_x - $halo_x}] $core_y1] \
  stage1 [channel $east_x $core_x1 stage1_b stage1_a]]
if {$relax_stages > 2} {
  lappend spare_areas \
    stage2 [channel $east_x $core_x1 stage2_a stage2_b] \
    egress [channel $east_x $core_x1 stage2_b stage1_b]
} else {
  lappend spare_areas egress [list $east_x $core_y0 $core_x1 [expr {$macro_y0(stage1_b) - $halo_y}]]
}

# pins
proc bus_pins {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend names [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> bus index] && $bus eq $base} {
      lappend names [list $index $name]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $names] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc pin_group {region buses} {
  foreach bus $buses {
    set names [bus_pins $bus]
    if {$names eq ""} {
      error "no port $bus"
    }
    set_io_pin_constraint -region $region -pin_names $names -group -order
  }
}

# Pixels enter beside the ingress in the south of the west strip, and the
# core clock enters mid-edge, where its trunk starts.
set west_strip_span [format "%.2f-%.2f" [expr {$core_x0 + 20}] [expr {$middle_x - 20}]]
set pixel_span [format "%.2f-%.2f" [expr {$core_y0 + 20}] [expr {$core_y0 + 0.45 * $core_height}]]
set clock_span [format "%.2f-%.2f" [expr {$core_y0 + 0.48 * $core_height}] [expr {$core_y0 + 0.52 * $core_height}]]
set result_span [format "%.2f-%.2f" [expr {$egress_y0 + 10}] [expr {$egress_y1 - 10}]]
pin_group left:$clock_span {core_clk core_rst_n}
pin_group left:$pixel_span {pix_valid pix_ready pix_sof pix_eol pix_r pix_g pix_b}
pin_group right:$result_span {res_valid res_ready res_sof res_eol res_shadow res_height res_albedo}
pin_group top:$west_strip_span {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}
pin_group bottom:$west_strip_span {scan_en test_mode scan_in scan_out}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks

# Every pin then goes back to its place in release 1.1's LEF view, since
# the groups place a changed netlist's pins a few microns apart.
source [file join $block_dir pins.tcl]

# power grid
# Rails reach TopMetal1 through a stack at every crossing, and the rails carry
# most of the drop, which grows with the TopMetal1 pitch. At 76.8 um a
# vectorless estimate of the placed block (input activity 0.2) stays under a
# third of the 2.5% limit on each rail, and a finer pitch would double the
# stacks, which block Metal2 to Metal4. TopMetal1 straps of 2.2 um hold two
# TopVia1 cuts across.
set grid_rail_width 0.44
set grid_top_width 2.2
set grid_top_pitch 76.8
set grid_top_offset 20.0

# Metal5 is also the signals' east-west layer, so the core's Metal5 straps are
# few and narrow, and only tie the TopMetal1 straps into a mesh. Each runs
# along the middle of a row: over a rail it would block that rail's stacks to
# TopMetal1.
set grid_metal5_width 1.0
set grid_metal5_pitch [expr {30 * $row_height}]
set grid_metal5_offset [expr {1.5 * $row_height - $grid_metal5_width / 2}]

# Over each SRAM, Metal5 straps cross every Metal4 supply pin. VDD! reaches
# 38.8 um into the macro from its pin edge and VDDARRAY! covers the rest from
# 45.5 um. VDD straps 4.2 um above the macro's lower edge and every 50.4 um
# after that meet both, in R0 and in MX, on the 64 and the 191 um high macros.
set grid_macro_width 4.0
set grid_macro_pitch 50.4
set grid_macro_offset 4.2
