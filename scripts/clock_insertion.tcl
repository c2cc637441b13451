set level $::env(CLOCK_LEVEL)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set results $::env(CLOCK_RESULTS)
set spef $::env(CLOCK_SPEF)
set sdc $::env(CLOCK_SDC)
set out $::env(CLOCK_OUT)
set design kkr_$level
if {$level ni {tile lane} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  error "no session for level $level, mode $mode, corner $corner"
}

# LIBERTY
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
if {$level eq "lane"} {
  set view $::env(CLOCK_TILE_VIEW)
  read_liberty $view
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  error "the Liberty time unit is not 1 ps, which the SDC assumes"
}

# NETLIST
read_verilog $results/6_final.v
link_design -no_black_boxes $design
set tiles [lsort -dictionary [lmap tile [get_cells -quiet -filter "ref_name == kkr_tile" *] {get_full_name $tile}]]
if {$level eq "lane" && ![llength $tiles]} {
  error "kkr_lane has no kkr_tile instance"
}

# PARASITICS
# Drivers without loads (dummy clock loads, a dangling buffer) are listed as unannotated
# too, so only those with loads count.
read_spef $spef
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
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

# In shift mode the case analysis holds every clock gate's SE pin at 1, and OpenSTA then
# passes no rising edge through the kit's ICG. The tree is the same in both modes, so the
# case analysis on scan_en is lifted for every figure below.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# CLOCK SINKS
# Every register clock pin is a sink, and at the lane so is each tile clock pin. A sink
# that gets no rising edge is counted and never dropped.
set rising [dict create]
set falling [dict create]
foreach clock $clocks {
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    dict lappend rising [get_full_name $pin] $clock
  }
  foreach pin [all_registers -clock_pins -fall_clock $clock] {
    dict lappend falling [get_full_name $pin] $clock
  }
}

set arrivals [dict create]
set unclocked [dict create]
set tile_pins 0
set tile_lines {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group registers
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "kkr_tile"} {
    set group tile_pins
    incr tile_pins
  }
  set reaching {}
  if {[dict exists $rising $name]} {
    set reaching [dict get $rising $name]
  }
  if {[llength $reaching] > 1} {
    error "$name takes the rising edge of [join $reaching { and }]"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $reaching] == 1 && [string is double -strict $early] && [string is double -strict $late]
      && abs($early) < 1e6 && abs($late) < 1e6} {
    dict lappend arrivals [list $reaching $group] [list [expr {($early + $late) / 2.0}] $name]
    if {$group eq "tile_pins"} {
      lappend tile_lines [list $name [format "%-18s %8.1f %8.1f %8.1f" $name $early $late [expr {($early + $late) / 2.0}]]]
    }
    continue
  }
  set clock none
  if {[llength $reaching]} {
    set clock $reaching
  } elseif {[dict exists $falling $name]} {
    set clock [lindex [dict get $falling $name] 0]
  }
  dict lappend unclocked [list $clock $group] $name
}
if {![dict size $arrivals] && ![dict size $unclocked]} {
  error "$design has no clock sink"
}
if {$tile_pins != [llength $tiles]} {
  error "$tile_pins tile clock pins are sinks, but $design has [llength $tiles] kkr_tile instances"
}

# TILE VIEW INSERTION
if {$level eq "lane"} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set view_paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    set rise [string first "cell_rise" $text $at]
    set values [string first "values(\"" $text $rise]
    if {$at < 0 || $rise < 0 || $values < 0 ||
        ![regexp {^values\("([-0-9.]+)"} [string range $text $values [expr {$values + 40}]] -> value]} {
      error "no $kind rise value in $view"
    }
    lappend view_paths $value
  }
}

# FIGURES
set figures [dict create level $level mode $mode corner $corner clocks [join $clocks ,]]
set table {}
set unclocked_total 0
set group_names {registers registers tile_pins "tile clock pins"}
foreach clock $clocks {
  set key [lindex [split $clock _] 0]
  foreach {group label} $group_names {
    set times {}
    if {[dict exists $arrivals [list $clock $group]]} {
      set times [lsort -real -index 0 [dict get $arrivals [list $clock $group]]]
    }
    set missing {}
    if {[dict exists $unclocked [list $clock $group]]} {
      set missing [dict get $unclocked [list $clock $group]]
    }
    set count [expr {[llength $times] + [llength $missing]}]
    if {!$count} continue
    incr unclocked_total [llength $missing]
    set prefix ${key}_$group
    dict set figures ${prefix}_sinks $count
    dict set figures ${prefix}_unclocked [llength $missing]
    if {![llength $times]} {
      lappend table [format "%-9s %-16s %6d %9d %8s %8s %8s %7s  no rising edge, such as %s" \
        $clock $label $count [llength $missing] - - - - [lindex $missing 0]]
      continue
    }
    set values [lmap time $times {lindex $time 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $times 0] first first_pin
    lassign [lindex $times end] last last_pin
    dict set figures ${prefix}_min_ps [format %.1f $first]
    dict set figures ${prefix}_mean_ps [format %.1f $mean]
    dict set figures ${prefix}_max_ps [format %.1f $last]
    dict set figures ${prefix}_skew_ps [format %.1f [expr {$last - $first}]]
    dict set figures ${prefix}_earliest $first_pin
    dict set figures ${prefix}_latest $last_pin
    lappend table [format "%-9s %-16s %6d %9d %8.1f %8.1f %8.1f %7.1f  %s\n%-78s  %s" \
      $clock $label $count [llength $missing] $first $mean $last [expr {$last - $first}] $first_pin \
      "" $last_pin]
    if {[llength $missing]} {
      lappend table [format "%-78s  no rising edge at %d, such as %s" "" [llength $missing] [lindex $missing 0]]
    }
  }
}

set no_clock {}
foreach group {registers tile_pins} {
  if {[dict exists $unclocked [list none $group]]} {
    lappend no_clock {*}[dict get $unclocked [list none $group]]
  }
}
incr unclocked_total [llength $no_clock]
dict set figures no_clock [llength $no_clock]
dict set figures unclocked $unclocked_total

# REPORT
set channel [open $out.rpt w]
puts $channel "Clock insertion delay of $design, mode $mode, corner $corner, written by scripts/clock_insertion.tcl\n"
puts $channel "Netlist: $results/6_final.v"
puts $channel "Parasitics: $spef, every driver with loads annotated"
puts $channel "Constraints: $sdc"
if {$level eq "lane"} {
  puts $channel "Tile view: $view, in [llength $tiles] instances ([join $tiles {, }])"
}
if {$mode eq "shift"} {
  puts $channel "The case analysis on scan_en is lifted for these figures, because with scan_en at 1"
  puts $channel "the kit's clock gate passes no rising edge. The tree is the same as in func mode."
}
puts $channel "\nInsertion delay (ps) is the arrival of the rising edge at each clock sink from the"
puts $channel "clock's source port, midway between early and late, which removes the 5% derate."
puts $channel "The skew is the spread of that arrival over the sinks of one row. The SDC's port"
if {$level eq "lane"} {
  puts $channel "budgets count from the mean of the registers row, which leaves out the tile clock pins.\n"
} else {
  puts $channel "budgets count from the mean of the registers row.\n"
}
puts $channel [format "%-9s %-16s %6s %9s %8s %8s %8s %7s  %s" clock sinks count unclocked min mean max skew \
  "earliest, latest sink"]
puts $channel [join $table \n]
if {[llength $no_clock]} {
  puts $channel "\n[llength $no_clock] clock sinks take no clock at all, such as [lindex $no_clock 0]."
}
if {$unclocked_total} {
  puts $channel "\n$unclocked_total clock sinks get no rising clock edge, so this session fails."
}
if {$level eq "lane"} {
  puts $channel "\n[format "%-18s %8s %8s %8s" "tile clock pin" early late midway]"
  puts $channel [join [lmap line [lsort -dictionary -index 0 $tile_lines] {lindex $line 1}] \n]
  puts $channel "\nThe tile clock pins end at the kkr_tile view. The tile's own tree lies inside the"
  puts $channel "view's arcs, so its insertion delay is in no figure above. The view gives it as a"
  lassign $view_paths shortest longest
  puts $channel [format "clock tree path of %.1f to %.1f ps (rising), %.1f ps midway. The tile level's report" \
    $shortest $longest [expr {($shortest + $longest) / 2.0}]]
  puts $channel "measures it on the tile's own netlist."
}
close $channel

set channel [open $out.figures w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

if {$unclocked_total} {
  error "$unclocked_total clock sinks get no rising clock edge, see $out.rpt"
}
