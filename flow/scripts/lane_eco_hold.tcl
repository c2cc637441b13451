# Hold endpoints of the lane's ECO at the fast corner, in a session with that corner alone
# and the mode's sign-off SDC. With both corners loaded, the port budgets' reference pin
# is chosen for both at once, and the sample-input paths read 20 ps more hold slack than
# sign-off gave them (lane-22: +20.4 ps against +0.8 ps at in_data[176]); alone, the
# fast corner read the scan paths as sign-off did and the sample inputs 8.7 ps worse.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set ::clock_tree_built 1
source flow/sdc/kkr_lane.$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(OBJECTS_DIR)/5_4_eco.spef

# ENDPOINTS UNDER THE MARGIN
# A tile's input pin takes a wider margin, since its view reads hold there 10 ps better
# than flat timing reads it on the register inside (lane-23a trial: +8.2 ps at
# u_tile_3/cfg_amp[10], -2.2 ps flat at u_carrier.root_carry[24]).
set margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set tile_margin [expr {$::env(ECO_HOLD_MARGIN_TILE) * 1e-12}]
set limit $::env(ECO_HOLD_LIMIT)
set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count $limit \
  -endpoint_path_count 1]
set out [open $::env(REPORTS_DIR)/5_5_eco_hold_$::env(ECO_MODE).txt w]
set listed 0
set closest 1.0
foreach end $ends {
  set slack [$end slack]
  set closest [expr {min($closest, $slack)}]
  set pin [$end pin]
  set at_tile [expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}]
  if {$slack >= ($at_tile ? $tile_margin : $margin)} continue
  puts $out "[get_full_name $pin] [format %.2f [expr {$slack * 1e12}]]"
  incr listed
}
close $out
puts "lane eco hold: $::env(ECO_MODE) at the fast corner, [llength $ends] endpoints read,\
  $listed under $::env(ECO_HOLD_MARGIN) ps or $::env(ECO_HOLD_MARGIN_TILE) ps at a tile, worst [format %.1f [expr {$closest * 1e12}]] ps"
if {[llength $ends] < 2 || [[lindex $ends end] slack] < max($margin, $tile_margin)} {
  error "lane eco hold: $listed of [llength $ends] endpoints listed, so the list may be cut"
}
