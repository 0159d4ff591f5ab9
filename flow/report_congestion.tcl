# Congestion of a placed stage from a trial global route
#   REPORT_STAGE: the stage's database, such as 3_place

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt -allow_congestion -verbose
