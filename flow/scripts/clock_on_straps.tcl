# CLOCK CELLS ON THE STRAP PAIRS
# A clock buffer switches every cycle, and midway between two M5 strap pairs its current
# runs through 2.7 um of M1 rail, which made the tile's worst drop (signoff-6, under a
# level-2 buffer). Each clock cell therefore moves along its row until its centre sits on
# the nearest strap pair with room for it in that row, and the other cells are legalized
# around the clock cells. The tree's structure, drivers and sinks stay as built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pattern {^(clkbuf_|clkload|delaybuf_|clock_balance_buffer_)}
set reach [expr {round($::env(CLOCK_STRAP_REACH) * $dbu)}]

# STRAP PAIRS
set centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set centres [lsort -integer -unique $centres]
set pairs {}
for {set index 0} {$index + 1 < [llength $centres]} {incr index} {
  set left [lindex $centres $index]
  set right [lindex $centres [expr {$index + 1}]]
  if {$right - $left < round(0.5 * $dbu)} {
    lappend pairs [expr {($left + $right) / 2}]
    incr index
  }
}
if {[llength $pairs] == 0} {
  error "clock_on_straps: no M5 strap pairs found"
}

# ROWS
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getBBox] xMax] \
    [[$row getSite] getWidth]]
}

# Cells that the legalizer may not move are taken as occupied from the start.
set taken {}
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp $clock_pattern [$inst getName]]} {
    lappend clock_cells $inst
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc ::strap_span_free {spans low high} {
  foreach span $spans {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# MOVES
set moved {}
set travel 0
set stayed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_cells] {
  set box [$inst getBBox]
  set bottom [$box yMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  # Buffers that the balance has just inserted are not legalized yet, so they take the
  # nearest row.
  if {![dict exists $rows $bottom]} {
    set nearest ""
    foreach row_bottom [dict keys $rows] {
      if {$nearest eq "" || abs($row_bottom - $bottom) < abs($nearest - $bottom)} {
        set nearest $row_bottom
      }
    }
    set bottom $nearest
  }
  lassign [dict get $rows $bottom] row_start row_end step
  set spans [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}]
  set candidates {}
  foreach column $pairs {
    set distance [expr {abs($column - $centre)}]
    if {$distance <= $reach} {
      lappend candidates [list $distance $column]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set column [lindex $candidate 1]
    set x [expr {$row_start + round(double($column - $width / 2 - $row_start) / $step) * $step}]
    if {$x < $row_start || $x + $width > $row_end || ![::strap_span_free $spans $x [expr {$x + $width}]]} continue
    set travel [expr {$travel + abs($x - [$box xMin])}]
    $inst setLocation $x $bottom
    $inst setPlacementStatus LOCKED
    dict lappend taken $bottom [list $x [expr {$x + $width}]]
    lappend moved $inst
    set placed 1
    break
  }
  if {!$placed} {
    incr stayed
  }
}
puts [format "clock_on_straps: %d clock cells on %d strap pairs, %.1f um moved, %d left in place" \
  [llength $moved] [llength $pairs] [expr {double($travel) / $dbu}] $stayed]

# LEGALIZE
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
