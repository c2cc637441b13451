source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_SHARE_ODB)

# CELL COUNT BY THRESHOLD VOLTAGE
# Physical-only cells (taps, fill, decap) are left out, which can only raise the share.
set limit $::env(SLVT_LIMIT_PCT)
array set count {L 0 R 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - vt]} {
    incr count($vt)
  } else {
    incr count(other)
  }
}
set total [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
if {$total == 0} {
  error "vt share: no standard cells in $::env(VT_SHARE_ODB)"
}
set share [expr {100.0 * $count(SL) / $total}]
set report [open $::env(REPORTS_DIR)/vt_share.rpt w]
puts $report [format "cells %d  LVT %d  RVT %d  SLVT %d  other %d" \
  $total $count(L) $count(R) $count(SL) $count(other)]
puts $report [format "SLVT share %.2f%% against %s%%" $share $limit]
close $report
puts [exec cat $::env(REPORTS_DIR)/vt_share.rpt]
if {$share > $limit} {
  error [format "vt share: SLVT is %.2f%% of cells, over %s%%" $share $limit]
}
