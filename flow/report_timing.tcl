# Timing report of a saved stage at the slow corner
#   REPORT_STAGE: the stage's database, such as 3_place

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

if {[string match {[4-6]*} $stage]} {
  set_propagated_clock [all_clocks]
}
# The final stage has extracted parasitics; earlier stages are estimated.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match {6*} $stage] && [file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[string match {5*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/timing_$stage.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]

set out [open $report w]
puts $out [format "stage %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
close $out
puts [exec cat $report]

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
