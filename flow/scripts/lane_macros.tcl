set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set side $::env(TILE_SIDE)
set margin $::env(LANE_EDGE_MARGIN)
set pitch [expr {$side + $::env(LANE_CHANNEL)}]

# TILES
# Two rows of four in five columns. The top row (tiles 0 to 3, columns 0 to 3) is placed
# MX and the bottom row (tiles 7 to 4, columns 1 to 4) MY, so every tile's pins face
# the spine channel and the past halo points to the previous tile of the ring. Tiles
# snap to a 0.432 um grid, a multiple of both the site and the M5 pitch, and the MY
# tiles shift by half an M5 pitch so that their mirrored pins stay on track.
set placements {}
foreach tile {0 1 2 3} {
  lappend placements $tile $tile [expr {$height - $margin - $side}] $::env(LANE_TOP_ROW_ORIENT)
}
foreach tile {7 6 5 4} column {1 2 3 4} {
  lappend placements $tile $column $margin $::env(LANE_BOTTOM_ROW_ORIENT)
}
foreach {tile column y orientation} $placements {
  set x [expr {round(($margin + $column * $pitch) / 0.432) * 0.432}]
  if {$orientation eq "MY"} {
    set x [expr {$x + 0.024}]
  }
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name u_tile_$tile -location [list $x $y] -orientation $orientation -exact
  [$block findInst u_tile_$tile] setPlacementStatus FIRM
  puts [format "lane macros: u_tile_%d at %7.3f %7.3f %s" $tile $x $y $orientation]
}

# PLL KEEP-OUT
# The south-west square of side 0.2 W holds the receive PLL: no cells and no routing on
# any layer, including the grid.
set keepout [expr {round($::env(LANE_KEEPOUT) * $width * $dbu)}]
set blockage [odb::dbBlockage_create $block 0 0 $keepout $keepout]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 $keepout $keepout
  }
}

# The tap inserter cuts rows only around macros, so the rows under the keep-out are
# cut back to its east edge here.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout || [$box xMin] >= $keepout} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set start [expr {$x + int(ceil(double($keepout - $x) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orientation HORIZONTAL $sites $site_width
  }
}
puts [format "lane macros: keep-out %.2f um square at the south-west corner" [expr {double($keepout) / $dbu}]]

