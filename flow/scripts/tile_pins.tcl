proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "tile pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# PIN ORDER, WEST TO EAST
# The past halo faces west and the next halo east, so that MX and MY copies point each
# halo toward its partner tiles. Field I and Q of each lane sit side by side.
set field {}
foreach lane {0 1 2 3 4 5} {
  foreach part {fld_i fld_q} {
    lappend field {*}[lrange [bus_bits $part] [expr {$lane * 10}] [expr {$lane * 10 + 9}]]
  }
}
set pins [concat \
  [bus_bits halo_past] \
  smp_valid [bus_bits smp_data] \
  [bus_bits log_data] \
  [bus_bits cfg_amp] cfg_lsb core_rst_n scan_en [bus_bits scan_in] \
  core_clk \
  [bus_bits scan_out] stat_sat fld_valid $field \
  [bus_bits halo_next]]

set block [ord::get_db_block]
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "tile pins: [llength $pins] ordered, [llength [$block getBTerms]] ports"
}

# NORTH EDGE ON M5
# Pins sit on M5 tracks, at least two tracks apart, centred on the edge and clear of
# the corners by the core margin.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set track 0.048
set track_offset 0.012
set margin [lindex $::env(CORE_AREA) 0]
set tracks [expr {int(($width - 2 * $margin) / $track / [llength $pins])}]
if {$tracks < 2} {
  error "tile pins: [llength $pins] pins do not fit on the north edge"
}
set pitch [expr {$tracks * $track}]
set first [expr {round(($width - ([llength $pins] - 1) * $pitch) / 2 / $track) * $track + $track_offset}]
set length 0.4

set x $first
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$top - $length / 2}]] \
    -pin_size [list 0.024 $length]
  set x [expr {$x + $pitch}]
}
puts "tile pins: [llength $pins] on M5 at the north edge, pitch $pitch um from x = $first um"
