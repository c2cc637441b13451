set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set keepout [expr {$::env(LANE_KEEPOUT) * $width}]

# BUMP GRID
# Centred on the die, with equal margins on opposite edges.
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
puts [format "lane bumps: %d x %d at %g um pitch, margins %.2f um and %.2f um" \
  $columns $rows $pitch $x0 $y0]

# M9 STRAPS OF EACH NET
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# SOURCE POINTS
# Bumps alternate VDD and VSS like a checkerboard, and none has its pad over the
# keep-out. Each bump feeds the M9 straps of its net under its pad, and points on those
# straps are the sign-off power sources.
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if {$x - $pad / 2 < $keepout && $y - $pad / 2 < $keepout} continue
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $net
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      set middle [expr {($left + $right) / 2}]
      if {$middle > $x - $pad / 2 && $middle < $x + $pad / 2 && $y > $bottom && $y < $top} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle $y]
      }
    }
  }
}

set fragment [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $fragment "\[power\]"
foreach net {VDD VSS} {
  if {![llength [dict get $sources $net]]} {
    error "lane bumps: no M9 strap of $net under any bump"
  }
  puts $fragment "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
  puts [format "lane bumps: %2d %s bumps, %3d source points" [dict get $bumps $net] $net \
    [llength [dict get $sources $net]]]
}
close $fragment
