# LONG CLOCK WIRES
# A clock sink more than 50 um of wire from its leaf gets a buffer of its own beside it,
# so that the long wire ends on a buffer's input. The stock tree left 240 ps of slew at
# a tile's clock pin and 130 ps at lone port registers (lane-1), and every sink with more
# than 60 ps at TT was beyond 50 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]
# A far register first moves to the nearest leaf of its own branch (the same clock gate,
# or the free clock): a lone sink buffer on a leaf 149 um away still left a field
# register of the top 75 ps after the mean (lane-14 trial).
source flow/scripts/clock_branches.tcl
set leaf_nets [dict create]
set register_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
foreach name $register_pins {
  set pin [get_pins $name]
  if {[string match u_tile_* $name]} continue
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $leaf_nets $net_name]} continue
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  dict set leaf_nets $net_name [list [::kkr_clock_origin $pin] $driver_x $driver_y \
    [[sta::sta_to_db_pin $driver] getNet]]
}
set moved 0
foreach name $register_pins {
  if {[string match u_tile_* $name]} continue
  set pin [get_pins $name]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaf_nets $net_name]} continue
  lassign [dict get $leaf_nets $net_name] origin driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $reach} continue
  set best ""
  set best_distance $distance
  dict for {other record} $leaf_nets {
    lassign $record other_origin other_x other_y other_net
    if {$other_origin ne $origin} continue
    set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$d < $best_distance} {
      set best $other_net
      set best_distance $d
    }
  }
  # Without a leaf of its branch within reach, the nearest one still shortens the wire
  # that the sink buffer below is given (lane-15 trial: a field register of gate 7 at
  # 149 um from its leaf, 80 ps after the mean).
  if {$best eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $best
  puts [format "lane clock sinks: %s from a leaf %.1f um away to one %.1f um away" $name \
    [expr {double($distance) / $dbu}] [expr {double($best_distance) / $dbu}]]
  incr moved
}
puts "lane clock sinks: $moved registers moved to a nearer leaf of their branch"
# The moves bypass the resizer, whose wire estimates must be made again before it inserts
# buffers (EST-0104 otherwise).
estimate_parasitics -placement

# Far sinks of one leaf that lie within CLOCK_SINK_CLUSTER of each other share one
# buffer at their centre: one buffer for each sink loaded the leaf with 17 buffer inputs
# for a group of field registers 10 um across (lane-13 trial).
set far [dict create]
# The tiles' clock pins are among the register clock pins too, so each pin is taken once.
foreach name [lsort -unique [lmap pin [concat [all_registers -clock_pins] [get_pins u_tile_*/core_clk]] {get_full_name $pin}]] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
  dict lappend far [get_full_name $net] [list [get_full_name $pin] $x $y \
    [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}
set cluster_reach [expr {$::env(CLOCK_SINK_CLUSTER) * $dbu}]
set count 0
set sinks 0
dict for {net_name members} $far {
  set clusters {}
  foreach member [lsort -integer -index 1 $members] {
    lassign $member sink x y
    set placed 0
    # A tile's clock pin keeps a buffer of its own, which the tile balance below delays.
    for {set i 0} {$i < [llength $clusters] && ![string match u_tile_* $sink]} {incr i} {
      lassign [lindex $clusters $i 0] first first_x first_y
      if {![string match u_tile_* $first] && abs($x - $first_x) + abs($y - $first_y) <= $cluster_reach} {
        lset clusters $i end+1 $member
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $member] }
  }
  foreach cluster $clusters {
    set loads [lmap member $cluster {lindex $member 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / double([llength $cluster])}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / double([llength $cluster])}]
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    set leaf [[sta::sta_to_db_pin $driver] getInst]
    insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -net $net_name -load_pins $loads \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clock_sink_buffer_$count
    # The buffer adds its own delay to the sinks', which left such sinks the latest of
    # the top (lane-12 trial at the tree: the core reset synchronizer 111 ps after the
    # mean). Where the leaf is a buffer, the new buffer takes the leaf's own input
    # instead, one stage earlier. insert_buffer appends a number to the name, so the new
    # buffer is found as the sinks' driver.
    set lifted 0
    if {[string match BUF* [[$leaf getMaster] getName]]} {
      set above NULL
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set above [$iterm getNet] }
      }
      set added [[[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getFirstOutput] getInst]
      if {$above ne "NULL" && $added ne "NULL"} {
        foreach iterm [$added getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $above
            set lifted 1
          }
        }
      }
    }
    puts [format "lane clock sinks: %d sinks such as %s, %.1f um from their leaf%s" [llength $loads] \
      [lindex $loads 0] [lindex $cluster 0 3] [expr {$lifted ? ", buffered from the leaf's input" : ""}]]
    incr count
    incr sinks [llength $loads]
  }
}
puts "lane clock sinks: $sinks sinks on $count buffers"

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
  $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_LEAF_ROUNDS) $::env(CLOCK_LEAF_SCOPE)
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

# Repair at placement may clone the gate (clone_1_u_input_gate.u_icg, 24 um from the pin
# while the gate stood 238 um in, run signoff-4), and with the OR beside the gate the
# clone's enable went 238 um in and back (-72.2 ps on its global-route database). So the OR goes
# beside whichever of the gate and its clones lies nearest the pin, which on the way to
# the farthest one costs no extra wire.
set gate [$block findInst $::env(LANE_INPUT_GATE)]
set pin [$block findBTerm $::env(LANE_INPUT_GATE_PIN)]
if {$gate eq "NULL" || $pin eq "NULL"} {
  error "lane cts: no $::env(LANE_INPUT_GATE) or no $::env(LANE_INPUT_GATE_PIN)"
}
lassign [$pin getFirstPinLocation] found pin_x pin_y
set nearest ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ne $::env(LANE_INPUT_GATE) && ![string match "clone_*_$::env(LANE_INPUT_GATE)" $name]} continue
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
  puts [format "lane cts: input gate %s at (%.1f, %.1f) um, %.1f um from %s" $name \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] [expr {double($distance) / $dbu}] \
    $::env(LANE_INPUT_GATE_PIN)]
}
set gate [lindex $nearest 1]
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
