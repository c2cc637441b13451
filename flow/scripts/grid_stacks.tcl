# The router's last pass leaves M3 wires against the M3 landing of a grid stack from the
# M2 rail to an M7 strap (lane-17: 6 markers, two of them shorts). Each such stack loses
# its cuts and landings between the two, as the router's own PDN via repair does; the
# rail keeps a stack at each of its other crossings, 4.32 um apart or less.
# remove_marker_stacks reads a router marker report and returns the number of stacks
# removed; the caller's proc note records each.
proc box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list [$via getBottomLayer] [$via getTopLayer]]
  }
  return [list [$box getTechLayer] [$box getTechLayer]]
}

# Stack shapes: cuts from M2 up to M7, and the landings on M3 to M6.
proc in_stack {box m2 m7} {
  lassign [box_layers $box] bottom top
  set low [$bottom getRoutingLevel]
  set high [$top getRoutingLevel]
  if {[$box isVia]} {
    return [expr {$low >= $m2 && $high <= $m7}]
  }
  return [expr {$low > $m2 && $high < $m7}]
}

proc remove_marker_stacks {block path} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m2 [[$tech findLayer M2] getRoutingLevel]
  set m7 [[$tech findLayer M7] getRoutingLevel]

  # MARKERS
  set markers {}
  set drc [open $path]
  set text [read $drc]
  close $drc
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)\s*on Layer (\S+)} \
      $text] {
    lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "grid stacks: [regexp -all {violation type:} $text] markers in $path, [llength $markers] read"
  }
  note "[llength $markers] router markers in [file tail $path]"

  # STACKS UNDER EACH MARKER
  set removed 0
  foreach marker $markers {
    lassign $marker type sources x1 y1 x2 y2 layer_name
    set supplies {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial]} {
        lappend supplies $net
      }
    }
    set layer [$tech findLayer $layer_name]
    if {$supplies eq {} || $layer eq "NULL" || [$layer getRoutingLevel] <= $m2 ||
        [$layer getRoutingLevel] >= $m7} {
      note "left: $type on $layer_name at ($x1, $y1) ($sources): no grid stack in it"
      continue
    }
    # The marker's box, widened by the layer's spacing, finds the stack's shape on its
    # layer; the stack is every stack shape of that net with the same centre.
    set reach [$layer getSpacing]
    set mx1 [expr {round($x1 * $dbu) - $reach}]
    set my1 [expr {round($y1 * $dbu) - $reach}]
    set mx2 [expr {round($x2 * $dbu) + $reach}]
    set my2 [expr {round($y2 * $dbu) + $reach}]
    set found 0
    foreach net $supplies {
      set centres {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![in_stack $box $m2 $m7]} continue
          lassign [box_layers $box] bottom top
          if {$bottom ne $layer && $top ne $layer} continue
          if {[$box xMax] < $mx1 || [$box xMin] > $mx2 || [$box yMax] < $my1 || [$box yMin] > $my2} continue
          lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      foreach centre [lsort -unique $centres] {
        lassign $centre cx cy
        set shapes 0
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![in_stack $box $m2 $m7]} continue
            if {abs(([$box xMin] + [$box xMax]) / 2 - $cx) > 1 ||
                abs(([$box yMin] + [$box yMax]) / 2 - $cy) > 1} continue
            odb::dbSBox_destroy $box
            incr shapes
          }
        }
        note "removed: [$net getName] stack at ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) um,\
          $shapes shapes, for $type on $layer_name ($sources)"
        incr found
        incr removed
      }
    }
    if {!$found} {
      note "left: $type on $layer_name at ($x1, $y1) ($sources): no grid stack in it"
    }
  }
  note "$removed grid stacks removed"
  return $removed
}
