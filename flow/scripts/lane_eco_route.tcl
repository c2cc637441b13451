# Buffers for the misses that no threshold swap mends, then a route of the nets that they
# touch. The detailed router has no true ECO mode: from the kept guides it sweeps the whole
# die again (lane-23a trial: 197 markers after its first pass, none after its fourth, 42
# minutes on eight threads at 22.6 GB), so every wire can change and sign-off judges the
# result afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(KKR_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_5_eco_route.rpt w]
proc note {text} {
  puts "lane eco route: $text"
  puts $::report $text
  flush $::report
}

# The wires are the router's, extracted before the threshold swaps (lane_eco_spef.tcl),
# which changed no wire.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco.spef
}
note [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count]]

if {![grt::have_routes]} {
  error "lane eco route: the database holds no global route guides"
}
# PLACE AND STATUS OF EVERY CELL
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# HELPERS
proc inst_of {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}
# A tile's pin lies on its edge, far from the tile's centre.
proc pin_xy {pin} {
  set inst [inst_of $pin]
  set box [$inst getBBox]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm ne "NULL" && [[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {xy} {
  lassign $xy x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc end_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$ends eq {}} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}
set touched {}
set added 0

# HOLD
# Every endpoint that the fast-corner sessions (lane_eco_hold.tcl) found under
# ECO_HOLD_MARGIN in either mode gets one buffer of ECO_HOLD_BUFFER beside it, worst
# first, where its setup slack here keeps ECO_SETUP_GUARD. The margin covers the change
# that the new route brings (lane-23a trial, without it: in_data[176] from +0.8 to -1.2 ps).
set guard [expr {$::env(ECO_SETUP_GUARD) * 1e-12}]
set hold_cell [lindex [get_lib_cells $::env(ECO_HOLD_BUFFER)] 0]
set worst [dict create]
foreach mode {func shift} {
  set list [open $::env(REPORTS_DIR)/5_5_eco_hold_$mode.txt]
  foreach line [split [string trim [read $list]] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
      error "lane eco route: cannot read '$line' in 5_5_eco_hold_$mode.txt"
    }
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  close $list
}
note "hold: [dict size $worst] endpoints under their margins at the fast corner"
foreach item [lsort -real -index 1 [lmap {name slack} $worst {list $name $slack}]] {
  lassign $item name slack
  set pin [get_pins $name]
  set setup [end_slack $pin max]
  if {$setup < $guard} {
    note "left: hold at $name ($slack ps), setup slack [format %.1f [expr {$setup * 1e12}]] ps"
    continue
  }
  incr added
  lappend touched [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [um [pin_xy $pin]] \
    -buffer_name eco_hold_buf -net_name eco_hold_net
  # The command numbers the names that it is given from one count, so buffers and nets
  # take different stems (one stem for both gave a net and a cell the same name, which
  # broke the netlist and the SPEF in the lane-23b trial), and the new net is read back.
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  lappend touched [$net getName]
  note [format "hold: %s at %s ps, setup %.1f ps, on %s" $name $slack [expr {$setup * 1e12}] \
    [$net getName]]
}

# SLEW
# The loads of one net that fail their slew limit share one repeater of ECO_SLEW_BUFFER,
# placed halfway from the driver to their centre.
set slew_cell [lindex [get_lib_cells $::env(ECO_SLEW_BUFFER)] 0]
sta::with_output_to_variable slews { report_check_types -max_slew -violators }
set loads [dict create]
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq {}} {
    error "lane eco route: slew report names $name, which is not a pin"
  }
  if {[get_property $pin direction] ne "input"} {
    note "left: slew at the driver pin $name"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend loads [get_full_name $net] $pin
}
dict for {net_name pins} $loads {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    note "left: slew on $net_name, [llength $drivers] driver pins"
    continue
  }
  lassign [pin_xy [lindex $drivers 0]] dx dy
  set cx 0
  set cy 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set n [llength $pins]
  set at [list [expr {($dx + $cx / $n) / 2}] [expr {($dy + $cy / $n) / 2}]]
  incr added
  lappend touched [[sta::sta_to_db_net $net] getName]
  insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [um $at] \
    -buffer_name eco_slew_buf -net_name eco_slew_net
  set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  lappend touched [$new_net getName]
  note "slew: $net_name, $n loads ([join [lmap p $pins {get_full_name $p}] {, }]) on\
    [$new_net getName] behind a repeater at ([join [um $at] {, }]) um"
}
note "$added buffers added"
if {!$added} {
  note "nothing to route"
}

# PLACEMENT
# Every other cell is locked while the new buffers are legalised, and takes its status
# back afterwards.
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  } else {
    note "placed: $name [[$inst getMaster] getName] at ([join [um [list [[$inst getBBox] xMin] \
      [[$inst getBBox] yMin]]] {, }]) um"
  }
}
check_placement
filler_placement $::env(FILL_CELLS)
global_connect

# ROUTING
# The touched nets lose their wires, so that the detailed router routes them again from
# the incremental global route's guides.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "lane eco route: net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength [lsort -unique $touched]] nets to route"
global_route -end_incremental
set args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                    OR_SEED -or_seed} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend args $flag $::env($var)
  }
}
lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
detailed_route {*}$args
set drc [open $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]
set markers [regexp -all {violation type:} [read $drc]]
close $drc
note "$markers router markers after the ECO route"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    note "unrouted: [$net getName]"
    incr unrouted
  }
}
if {$unrouted} {
  error "lane eco route: $unrouted nets without wires after the ECO route"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
