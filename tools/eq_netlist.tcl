# netlist for the equivalence check, without the scan outputs that the RTL ties low
# It reads a layout database (EQ_ODB) or a synthesized netlist (EQ_VERILOG).
source $::env(KIT_TCL)
if {[info exists ::env(EQ_VERILOG)] && $::env(EQ_VERILOG) ne ""} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach lef $::kit_macro_lefs {
    read_lef $lef
  }
  foreach lib $::kit_libs(slow) {
    read_liberty $lib
  }
  read_verilog $::env(EQ_VERILOG)
  link_design $::env(EQ_TOP)
} else {
  read_db $::env(EQ_ODB)
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat $::kit_fill_cells] $::env(EQ_NETLIST)
