set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lane_results $::env(LANE_RESULTS)
set tile_results $::env(TILE_RESULTS)
set out $::env(FLAT_OUT)

# LIBERTY
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  error "the Liberty time unit is not 1 ps, which the SDC assumes"
}

# NETLISTS
read_verilog $tile_results/6_final.v
read_verilog $lane_results/6_final.v
link_design -no_black_boxes kkr_lane

set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == kkr_tile" *] {get_full_name $tile}]]
if {![llength $tiles]} {
  error "kkr_lane has no kkr_tile instance"
}
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# PARASITICS
# The lane's SPEF must be read first. A tile's net that reaches a port is joined to the
# lane's net there, and reading the lane afterwards would replace the joined networks.
read_spef $lane_results/6_final.spef
foreach tile $tiles {
  read_spef -path $tile $tile_results/6_final.spef
}

# Drivers without a net or without loads (dummy clock loads, a dangling buffer) are
# listed as unannotated too, so only those with loads count.
report_parasitic_annotation -report_unannotated > $out.annotation
set channel [open $out.annotation]
set annotation [split [read $channel] \n]
close $channel
set unannotated {}
set partial -1
foreach line $annotation {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} break
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "$name, listed in $out.annotation, not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {$partial != 0 || [llength $unannotated]} {
  error "parasitics incomplete: [llength $unannotated] drivers unannotated, $partial partly, see $out.annotation"
}

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival, measured on the built tree.
set ::clock_tree_built 1
read_sdc flow/sdc/kkr_lane.$mode.sdc
set_propagated_clock [all_clocks]

# SCAN DATA PINS OUTSIDE SHIFT MODE
# The ASAP7 scan flop (SDFH) has one setup arc on SI without a condition, besides the two
# for SE high, so OpenSTA times SI even with scan_en held low, where the flop's mux passes
# D and an SI arrival reaches no state. Outside shift mode the setup check at each SI pin
# is cut, and only after constant propagation in this session shows 0 at the same flop's
# SE pin; that is the proof that the path is false. Any other value at an SE pin stops
# the script. Hold at SI stays timed, and shift mode keeps every SI check.
set si_cut {}
if {$mode ne "shift"} {
  set not_low {}
  foreach cell [all_registers -cells] {
    set si {}
    set se {}
    foreach pin [get_pins -of_objects $cell] {
      switch -- [get_property $pin lib_pin_name] {
        SI { set si $pin }
        SE { set se $pin }
      }
    }
    if {$si eq ""} continue
    set value [expr {$se eq "" ? "none" : [sta::pin_sim_logic_value $se]}]
    if {$value ne "0"} {
      lappend not_low "[get_full_name $cell] (SE $value)"
    } else {
      lappend si_cut $si
    }
  }
  if {[llength $not_low]} {
    error "SI setup not cut: [llength $not_low] scan flops have no constant 0 at SE in mode\
      $mode, such as [lrange $not_low 0 2]"
  }
  if {[llength $si_cut]} {
    set_false_path -setup -to $si_cut
  }
}

# SLACK
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set setup_violators [sta::endpoint_violation_count max]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set hold_violators [sta::endpoint_violation_count min]

# CLOCK ARRIVAL
# The arrival at each register's clock pin is taken midway between its early and late
# values, which removes the 5% derate. Every register must take the rising edge, so
# that the arrival is the latency.
# A register that still has no rising edge is counted, never dropped.
proc clock_arrivals {clock tiles} {
  if {[llength [all_registers -clock_pins -fall_clock $clock]]} {
    error "$clock reaches some registers on its falling edge"
  }
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set name [get_full_name $pin]
    set region [lindex [split $name /] 0]
    if {$region ni $tiles} {
      set region top
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e6 && abs($late) < 1e6} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $name $region $early $late]
    } else {
      lappend unclocked [list $name $region]
    }
  }
  if {![llength $arrivals] && ![llength $unclocked]} {
    error "$clock reaches no register"
  }
  return [list [lsort -real -index 0 $arrivals] $unclocked]
}

# In shift mode the case analysis holds every clock gate's SE pin at 1, and OpenSTA then
# passes no rising edge through the gate (the ASAP7 ICG's only arc without a condition).
# The tree's cells and wires are the same in both modes, so the arrivals are taken with
# the case analysis on scan_en lifted, and it is set again for the path reports.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set figures [dict create setup_wns_ps $setup_wns setup_tns_ps $setup_tns setup_violators $setup_violators \
  hold_wns_ps $hold_wns hold_tns_ps $hold_tns hold_violators $hold_violators \
  si_setup_cut [llength $si_cut]]
set clock_lines {}
set region_lines {}
set unclocked_total 0
foreach {clock key} {core_clk core mgmt_clk mgmt} {
  lassign [clock_arrivals $clock $tiles] arrivals unclocked
  set registers [expr {[llength $arrivals] + [llength $unclocked]}]
  dict set figures ${key}_registers $registers
  dict set figures ${key}_unclocked [llength $unclocked]
  incr unclocked_total [llength $unclocked]

  set regions [dict create]
  foreach arrival $arrivals {
    dict lappend regions [lindex $arrival 2] [lindex $arrival 0]
  }
  set lost [dict create]
  foreach pin $unclocked {
    dict incr lost [lindex $pin 1]
  }
  foreach region [lsort -dictionary -unique [concat [dict keys $regions] [dict keys $lost]]] {
    set times {}
    if {[dict exists $regions $region]} {
      set times [dict get $regions $region]
    }
    set missing 0
    if {[dict exists $lost $region]} {
      set missing [dict get $lost $region]
    }
    if {[llength $times]} {
      lappend region_lines [format "%-9s %-9s %9d %9d %8.1f %8.1f %8.1f" $clock $region \
        [expr {[llength $times] + $missing}] $missing [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    } else {
      lappend region_lines [format "%-9s %-9s %9d %9d %8s %8s %8s" $clock $region $missing $missing - - -]
    }
  }

  if {[llength $unclocked]} {
    lappend clock_lines [format "%-9s %9d  no rising edge at %d clock pins, such as %s" \
      $clock $registers [llength $unclocked] [lindex $unclocked 0 0]]
    continue
  }
  lassign [lindex $arrivals 0] first first_pin first_region
  lassign [lindex $arrivals end] last last_pin last_region
  set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 3}]]
  set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 4}]]
  dict set figures ${key}_min_ps [format %.1f $first]
  dict set figures ${key}_max_ps [format %.1f $last]
  dict set figures ${key}_skew_ps [format %.1f [expr {$last - $first}]]
  dict set figures ${key}_min_at $first_region
  dict set figures ${key}_max_at $last_region
  lappend clock_lines [format "%-9s %9d %8.1f %8.1f %8.1f %10.1f  %s\n%-9s %9s %8s %8s %8s %10s  %s" \
    $clock $registers $first $last [expr {$last - $first}] [expr {$latest - $earliest}] $first_pin \
    "" "" "" "" "" "" $last_pin]
}

if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# REPORT
set channel [open $out.rpt w]
puts $channel "Flat timing of kkr_lane, mode $mode, corner $corner\n"
puts $channel "Lane: $lane_results"
puts $channel "Tile: $tile_results, read into [llength $tiles] instances ([join $tiles {, }])"
puts $channel "Cells: $cells, every driver with loads annotated"
if {$mode eq "shift"} {
  puts $channel "Scan data pins: every SI setup check timed (shift mode)\n"
} else {
  puts $channel "Scan data pins: setup cut at [llength $si_cut] SI pins, each with SE held at constant 0\n"
}
puts $channel [format "%-6s %10s %12s %20s" check "WNS (ps)" "TNS (ps)" "violating endpoints"]
puts $channel [format "%-6s %10s %12s %20s" setup $setup_wns $setup_tns $setup_violators]
puts $channel [format "%-6s %10s %12s %20s" hold $hold_wns $hold_tns $hold_violators]
if {$unclocked_total} {
  puts $channel "\n$unclocked_total register clock pins get no rising clock edge, so the slack leaves them out."
}
puts $channel "\nClock arrival at register clock pins (ps), midway between early and late."
puts $channel "The skew is the spread. With OCV it is the latest late arrival less the earliest early one.\n"
puts $channel [format "%-9s %9s %8s %8s %8s %10s  %s" clock registers min max skew "with OCV" "earliest, latest pin"]
puts $channel [join $clock_lines \n]
puts $channel "\n[format "%-9s %-9s %9s %9s %8s %8s %8s" clock region registers unclocked min max spread]"
puts $channel [join $region_lines \n]
puts $channel "\nWorst setup path of each group"
close $channel
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $out.rpt
set channel [open $out.rpt a]
puts $channel "\nWorst hold path of each group"
close $channel
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $out.rpt

set channel [open $out.figures w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel
