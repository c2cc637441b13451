# The ECO stage's proof that it changed nothing but threshold voltages. eco_cells takes
# each cell's master, place and orientation before the edits; eco_guard, after them,
# stops with an error at a new, removed or moved cell, or at a master that differs in
# more than its threshold suffix (_L, _R or _SL), and returns the number of cells whose
# threshold changed. tests/eco_guard.tcl feeds it bad edits.
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return $cells
}

proc eco_guard {block cells} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      error "lane eco: $name is new"
    }
    lassign [dict get $cells $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "lane eco: $name moved"
    }
    if {[[$inst getMaster] getName] ne $master} {
      regsub {_(L|R|SL)$} $master {} before
      regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} after
      if {$before ne $after} {
        error "lane eco: $name changed from $master to [[$inst getMaster] getName]"
      }
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $cells]} {
    error "lane eco: [expr {[dict size $cells] - [llength [$block getInsts]]}] cells removed"
  }
  return $swapped
}
