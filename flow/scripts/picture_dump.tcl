source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_SOURCE).odb

# INSTANCE BOXES BY UNIT
# Each instance is listed under the first part of its name (u_phasor, u_tile_3 and so
# on). Flattening keeps unit names on flops only, so gates go under "logic".
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(OBJECTS_DIR)/$::env(PICTURE_SOURCE).boxes w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($scale)}] \
  [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] \
  [expr {[$die yMax] / double($scale)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_[a-z_0-9]+)[./]} $name - unit] || [regexp {^(u_tile_[0-9]+)$} $name - unit]} {
  } else {
    set unit logic
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / double($scale)}] \
    [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] \
    [expr {[$box yMax] / double($scale)}]]
}
close $out
