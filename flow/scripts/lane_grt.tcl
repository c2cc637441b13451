source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# SPINE CHANNEL CONGESTION
# The placed lane is routed before its clock tree only to measure the channel, so
# overflow is reported rather than fatal.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt \
  -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/route_placed.guide
write_db $::env(RESULTS_DIR)/5_1_grt_placed.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
