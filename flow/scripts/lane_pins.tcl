set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set side $::env(TILE_SIDE)
set margin $::env(LANE_EDGE_MARGIN)
set keepout [expr {$::env(LANE_KEEPOUT) * $width}]

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "lane pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly over one stretch of an edge, on the tracks of the layers given,
# taking the layers in turn from pin to pin.
proc place_edge {pins edge low high layers} {
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set length 0.4
  set pitches {M4 0.048 M5 0.048 M6 0.064}
  set offsets {M4 0.012 M5 0.012 M6 0.016}
  set widths {M4 0.024 M5 0.024 M6 0.032}
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set pitch [dict get $pitches $layer]
    set wanted [expr {$low + ($index + 0.5) * $step - [dict get $offsets $layer]}]
    set along [expr {round($wanted / $pitch) * $pitch + [dict get $offsets $layer]}]
    set across [expr {$length / 2}]
    switch $edge {
      west  { set location [list $across $along] }
      east  { set location [list [expr {$width - $across}] $along] }
      south { set location [list $along $across] }
      north { set location [list $along [expr {$height - $across}]] }
    }
    set size [expr {$edge in {west east} ? [list $length [dict get $widths $layer]]
      : [list [dict get $widths $layer] $length]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
  set pitch [expr {$step * [llength $layers]}]
  if {$pitch < 2 * [dict get $pitches [lindex $layers 0]]} {
    error "lane pins: $count pins on the $edge edge are closer than two tracks"
  }
  puts [format "lane pins: %4d on the %-5s edge from %7.2f to %7.2f um on %s" \
    $count $edge $low $high [join $layers /]]
}

# SAMPLE INPUT, WEST
# Above the keep-out and below the top row, where the channel meets the edge. Beside the
# top row, the input registers sat in the 5 um strip west of tile 0, and their clock
# wires went round the tile (lane-10 trial: in_data[380] 186 ps behind its leaf at FF,
# hold -23.9 ps at global route).
place_edge [concat smp_valid [bus_bits smp_data]] west \
  [expr {$keepout + $margin}] [expr {$height - $margin - $side}] {M4 M6}

# FIELD OUTPUT, EAST
# Beside the channel and the north-east slot, where the output registers are. I and Q
# of each field sample sit side by side.
set field {}
foreach i [bus_bits fld_i] q [bus_bits fld_q] {
  lappend field $i $q
}
place_edge [concat fld_valid $field] east \
  [expr {$margin + $side}] [expr {$height - $margin}] {M4 M6}

# REGISTER PORT, CLOCK AND RESETS, NORTH
# Over the north-east slot, which holds the register port.
set register_pins [concat mgmt_clk mgmt_rst_n core_rst_n reg_req reg_we [bus_bits reg_addr] \
  [bus_bits reg_wdata] reg_ack [bus_bits reg_rdata]]
set slot [expr {$margin + 4 * ($side + $::env(LANE_CHANNEL))}]
place_edge $register_pins north $slot [expr {$width - $margin}] {M5}

# SCAN, NORTH WEST
set scan_pins [concat scan_en]
foreach in [bus_bits scan_in] out [bus_bits scan_out] {
  lappend scan_pins $in $out
}
place_edge $scan_pins north $margin [expr {$margin + $side}] {M5}

# CORE CLOCK, SOUTH
# In the gap between the keep-out and tile 7, from which the clock climbs to the channel.
place_edge core_clk south $keepout [expr {$margin + $side + $::env(LANE_CHANNEL)}] {M5}

set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "lane pins: $placed of [llength [$block getBTerms]] ports placed"
}
