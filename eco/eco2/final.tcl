# ECO 2: the spliced layout back into a database for the final report

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco2_3_route.def

set block [ord::get_db_block]
foreach name [split [string trim [read [open $::env(RESULTS_DIR)/eco2_route_nets.txt]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO 2: $name is not routed in the spliced layout"
  }
}

# Antennas
# A diode would be a new cell, so a violation stops the ECO here.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log]} {
  error "ECO 2: the routed layout breaks the antenna rule"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
