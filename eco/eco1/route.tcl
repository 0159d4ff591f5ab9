# ECO 1: detailed routing of the touched nets, antennas, fill, supplies
# The router keeps the wires of every net that the edit left alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_4_groute.odb eco1_4_groute.sdc
set_thread_count $::env(NUM_CORES)

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/eco1_5_route.odb

# Antennas
# A rerouted net can break the antenna rule again; each repair costs
# another routing pass, so at most three are made.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/eco1_6_antenna.odb

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
