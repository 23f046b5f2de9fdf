# Netlist of a layout for the equivalence check, without the scan outputs
read_db $::env(LAYOUT_DB)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
