# Threshold ECO of the routed lane, which moves no cell and no wire.
# 1. The grid's via stacks that the router's last markers touch are taken out.
# 2. On the extracted wires, drivers on failing slew and setup paths take a faster
#    threshold voltage, and drivers on failing hold paths a slower one: the kit's LVT,
#    RVT and SLVT twins share their outline and pins.
# It runs once on the router's database and once after the buffers' route
# (lane_eco_route.tcl): ECO_FROM is read, ECO_MARKERS gives the router's markers, ECO_STEM
# names the extraction and the report, and ECO_TO is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 5_route.sdc
set ::clock_tree_built 1
source $::env(KKR_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/$::env(ECO_STEM).rpt w]
proc note {text} {
  puts "lane eco: $text"
  puts $::report $text
  flush $::report
}

# STARTING POINT
# Each cell's master and place, to prove at the end that only thresholds changed.
source flow/scripts/eco_guard.tcl
set cells [eco_cells $block]

# SUPPLY STACKS IN ROUTER MARKERS
source flow/scripts/grid_stacks.tcl
remove_marker_stacks $block $::env(REPORTS_DIR)/$::env(ECO_MARKERS)

# ROUTED PARASITICS
# From lane_eco_spef.tcl, run in a session of its own on the same database: extraction
# rewrites the wires that it reads into its own order and drops the router's patches
# (lane-17 trial: 4 M2 shapes of the database were missing from its GDS), so this
# session, which writes the database, extracts nothing. Threshold swaps leave every wire
# as it is, so the one extraction serves before and after them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_STEM).spef
}
proc report_slack {name} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  note [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew violations" \
    $name [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
report_slack routed

# THRESHOLD SWAPS
# The fastest twin of each driver on a failing slew check.
proc twin {master vt} {
  regsub {_(L|R|SL)$} [$master getName] "_$vt" name
  return [[ord::get_db] findMaster $name]
}
sta::with_output_to_variable slews { report_check_types -max_slew -violators }
set drivers {}
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The timer prints bus brackets bare, and the database keeps them escaped.
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "lane eco: slew report names $inst_name, which is not an instance"
  }
  set net [[$inst findITerm $pin] getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [$iterm getInst]
    }
  }
  if {[llength $driver] != 1} {
    note "left: slew at $inst_name/$pin, [llength $driver] drivers in the design on [$net getName]"
    continue
  }
  lappend drivers [lindex $driver 0]
}
foreach inst [lsort -unique $drivers] {
  set master [$inst getMaster]
  set fast [twin $master SL]
  if {$fast eq "NULL" || $fast eq $master} {
    note "left: slew at [$inst getName] ([$master getName]), no faster twin"
    continue
  }
  $inst swapMaster $fast
  note "slew: [$inst getName] [$master getName] -> [$fast getName]"
}
# Every cell that drives a failing setup path, the launching register included, takes
# its fastest twin, in rounds until setup passes or no such cell is left; but only where
# the paths through its output keep ECO_HOLD_GUARD of hold slack, since a faster cell
# speeds up the short paths through it too (lane-17 trial without the guard: setup -68.5
# to -59.0 ps, hold -26.9 to -40.8 ps). A swap after which its output misses hold is
# undone. The resizer's own threshold swap stops here (EST-0104), since nothing is
# estimated.
# Cells of the clock trees keep their thresholds, though some lie on data paths (a clock
# that a register or a gate reads as data), since the tree's balance depends on them
# (lane-17 trial: swapping them turned 290 failing hold endpoints into more than 1,000).
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc pin_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 \
    -endpoint_path_count 1]
  if {$ends eq {}} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}
# One kind of repair in rounds: cells that drive a failing path of delay kind $delay take
# their $vt twin where the paths through their output keep $guard ps of slack of the
# other kind, and a swap after which that slack is negative is undone.
proc swap_rounds {name delay vt rounds guard} {
  set other [expr {$delay eq "max" ? "min" : "max"}]
  set guard [expr {$guard * 1e-12}]
  for {set round 1} {$round <= $rounds} {incr round} {
    # The paths go before each pin's own search, which frees them.
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0]
    set failing [llength $ends]
    set pins {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
          lappend pins $pin
        }
      }
    }
    set candidates [dict create]
    set guarded 0
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [dict exists $candidates [$inst getName]] ||
          [drives_clock $inst]} continue
      set twin [twin [$inst getMaster] $vt]
      if {$twin eq "NULL" || $twin eq [$inst getMaster]} continue
      if {[pin_slack $pin $other] < $guard} {
        incr guarded
        continue
      }
      dict set candidates [$inst getName] [list $inst [$inst getMaster] $twin $pin]
    }
    note "$name round $round: $failing failing endpoints, [dict size $candidates] cells\
      to swap, $guarded kept for the other check"
    if {[dict size $candidates] == 0} break
    dict for {inst_name swap} $candidates {
      lassign $swap inst before after pin
      $inst swapMaster $after
    }
    set undone 0
    dict for {inst_name swap} $candidates {
      lassign $swap inst before after pin
      if {[pin_slack $pin $other] < 0} {
        $inst swapMaster $before
        incr undone
      }
    }
    note "$name round $round: $undone swaps undone for the other check"
  }
}
swap_rounds setup max SL $::env(ECO_SETUP_ROUNDS) $::env(ECO_HOLD_GUARD)
# Cells that drive a failing hold path take their slowest twin in the same way, where the
# paths through their output keep ECO_SETUP_GUARD of setup slack.
swap_rounds hold min R $::env(ECO_HOLD_ROUNDS) $::env(ECO_SETUP_GUARD)

# NOTHING BUT THRESHOLDS
set swapped [eco_guard $block $cells]
note "$swapped cells changed threshold voltage"

# RESULT
report_slack repaired
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
