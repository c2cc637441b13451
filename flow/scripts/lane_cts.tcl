# LONG CLOCK WIRES
# A clock sink more than 50 um of wire from its leaf gets a buffer of its own beside it,
# so that the long wire ends on a buffer's input. The stock tree left 240 ps of slew at
# a tile's clock pin and 130 ps at lone port registers (lane-1), and every sink with more
# than 60 ps at TT was beyond 50 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]
set count 0
foreach pin [concat [all_registers -clock_pins] [get_pins u_tile_*/core_clk]] {
  set sink [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
  insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -net [get_full_name $net] -load_pins $sink \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_sink_buffer_$count
  puts [format "lane clock sinks: %s at %.1f um from its driver" $sink \
    [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
  incr count
}
puts "lane clock sinks: $count buffered"

# GATED BRANCHES
# The port budgets count from the mean arrival of the top's registers, and the input and
# output registers sit behind clock gates whose branches the builder leaves early (lane-1:
# in_data[295] 94 ps ahead of the mean at SS). Their early leaves get delay buffers,
# judged at the slow corner (clock_branches.tcl).
set ::clock_tree_built 1
source $::env(KKR_FLOW_SDC)
source flow/scripts/clock_branches.tcl
lassign [::clock_arrival::measure core_clk] name pins means
set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
::kkr_clock_report core_clk $corner
::kkr_balance_port_leaves core_clk $corner $::env(CLOCK_LEAF_TOLERANCE) $::env(CLOCK_DELAY_STEP) \
  $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_LEAF_ROUNDS)
::kkr_balance_tiles core_clk $corner [::kkr_view_insertion_ps $::env(ADDITIONAL_SLOW_LIBS)] \
  $::env(CLOCK_LEAF_TOLERANCE) $::env(CLOCK_DELAY_STEP) $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_LEAF_ROUNDS)
::kkr_clock_report core_clk $corner

# INPUT GATE ENABLE
# The input gate's enable is smp_valid, late in its port budget, ORed with the
# synchronized reset, and the gate is clocked ahead of its registers. Placed among
# smp_valid's other loads, the OR took the enable 250 um out of its way (lane-7: ENA
# -153 ps at global route), and a buffer between the two moved alone left the OR 220 um
# away (lane-11 trial: -344 ps after the tree). So the OR and any buffers after it go
# beside the gate where the tree left it, and the OR takes smp_valid straight from the
# pin's first buffer, ahead of the buffers that serve the channel.
proc ::lane_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::lane_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

set gate [$block findInst $::env(LANE_INPUT_GATE)]
set pin [$block findBTerm $::env(LANE_INPUT_GATE_PIN)]
if {$gate eq "NULL" || $pin eq "NULL"} {
  error "lane cts: no $::env(LANE_INPUT_GATE) or no $::env(LANE_INPUT_GATE_PIN)"
}
lassign [$gate getLocation] x y
set net [[$gate findITerm ENA] getNet]
while {1} {
  set driver [::lane_driver $net]
  if {$driver eq "NULL"} {
    error "lane cts: [$net getName] has no driver"
  }
  set logic [$driver getInst]
  $logic setLocation $x $y
  if {![string match BUF* [[$logic getMaster] getName]]} break
  set net [::lane_input_net $logic]
}
set taken 0
foreach iterm [$logic getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set chain [list [$iterm getNet]]
  while {[lindex $chain end] ne [$pin getNet]} {
    set driver [::lane_driver [lindex $chain end]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    lappend chain [::lane_input_net [$driver getInst]]
  }
  if {[lindex $chain end] ne [$pin getNet] || [llength $chain] < 3} continue
  $iterm disconnect
  $iterm connect [lindex $chain end-1]
  incr taken
}
if {!$taken} {
  puts "lane cts: [$logic getName] already takes $::env(LANE_INPUT_GATE_PIN) from the pin's first buffer"
}
puts [format "lane cts: %s and its enable beside %s at (%.1f, %.1f) um" [$logic getName] [$gate getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

source flow/scripts/cts_repair.tcl
