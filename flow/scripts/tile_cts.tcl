# TILE CLOCK BALANCE
# Core skew is judged over every register of both levels, so the tile's gated branches
# and early leaves are delayed towards its latest register (clock_branches.tcl), judged at
# the slow corner with the tree's wire estimates. Timing repair follows against the new
# tree.
set ::clock_tree_built 1
source $::env(KKR_FLOW_SDC)
source flow/scripts/clock_branches.tcl
lassign [::clock_arrival::measure core_clk] name pins means
set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
::kkr_clock_report core_clk $corner
::kkr_balance_to_latest core_clk $corner $::env(CLOCK_LEAF_TOLERANCE) $::env(CLOCK_DELAY_STEP) \
  $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_LEAF_ROUNDS)
::kkr_clock_report core_clk $corner

source flow/scripts/clock_on_straps.tcl
source flow/scripts/cts_repair.tcl
