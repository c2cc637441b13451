source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# SPINE CHANNEL CONGESTION
# The placed lane is routed before its clock tree only to measure the channel, so
# overflow is reported rather than fatal.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt \
  -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/route_placed.guide

# COLUMN CUTS
# The channel lies between the two rows of tiles, and it is cut at every tile edge and
# tile centre.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set low 0
set high [[$block getDieArea] yMax]
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kkr_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set low [expr {max($low, [$box yMax])}]
  } else {
    set high [expr {min($high, [$box yMin])}]
  }
  foreach x [list [$box xMin] [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMax]] {
    lappend cuts [expr {$x / double($scale)}]
  }
}
exec $::env(PYTHON_EXE) flow/scripts/channel_cut.py $::env(RESULTS_DIR)/route_placed.guide \
  --scale $scale --channel [expr {$low / double($scale)}] [expr {$high / double($scale)}] \
  --cuts {*}[lsort -real -unique $cuts] > $::env(REPORTS_DIR)/channel_cut.rpt
puts [exec cat $::env(REPORTS_DIR)/channel_cut.rpt]
write_db $::env(RESULTS_DIR)/5_1_grt_placed.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
