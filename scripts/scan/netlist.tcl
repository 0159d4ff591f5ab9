# Netlist of a layout stage for the scan shift check
#   SCAN_LEFS, SCAN_DEF, SCAN_NETLIST

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
