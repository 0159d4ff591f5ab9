# Netlist of a saved stage for the equivalence check
#   NETLIST_STAGE, NETLIST_OUT
# The scan outputs leave the netlist, as the RTL ties them low and the
# reference drops them. Taps, fill and decaps have no function.

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
