# placed netlist for the equivalence check, without the scan outputs that the RTL ties low
source $::env(KIT_TCL)
read_db $::env(EQ_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat $::kit_fill_cells] $::env(EQ_NETLIST)
