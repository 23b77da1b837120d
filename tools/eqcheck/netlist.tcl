# Write the placed netlist without the scan outputs, which the RTL ties low

source [file join [file dirname [info script]] .. .. flow common.tcl]

set stage place_detail
if {[info exists ::env(EQ_STAGE)]} { set stage $::env(EQ_STAGE) }
read_db $build/$stage.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQ_NETLIST)
