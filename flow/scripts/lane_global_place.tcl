# OUTPUT REGISTERS BESIDE THEIR PINS
# The output registers take their inputs from every column's transport register and
# drive the east pins within the port budget. Global placement pulls them towards the
# far columns, so each register, and the inverter or buffers between it and its pin,
# is moved level with its pin, a short distance inside the east edge, and detailed
# placement legalizes them. A region fence would say the same, but the global placer
# diverged on one (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {[[$block getCoreArea] xMax] - round($::env(LANE_OUTPUT_INSET) * $dbu)}]
set moved 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match fld_* [$bterm getName]]} {
    continue
  }
  incr ports
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "lane global place: [$bterm getName] has no driver"
    }
    $driver setLocation $column $y
    if {[string match SDF* [[$driver getMaster] getName]] || [string match DFF* [[$driver getMaster] getName]]} {
      incr moved
      break
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      error "lane global place: [$driver getName] between [$bterm getName] and its register"
    }
    set net [[lindex $inputs 0] getNet]
  }
}
if {$ports == 0 || $moved < $ports} {
  error "lane global place: $moved output registers found for $ports field ports"
}
puts [format "lane global place: %d output registers moved beside their pins" $moved]

# SCAN
source flow/scripts/scan_stitch.tcl
