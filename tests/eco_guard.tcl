# Feeds the ECO stage's guard (flow/scripts/eco_guard.tcl) no edit, one allowed edit and
# four bad ones on a saved database: no edit and a threshold swap must pass and be
# counted, and a swap to another function or drive, a move, a new cell and a removed
# cell must each stop the guard with its own message. Run by make eco-guard-check:
#   openroad -exit -no_init tests/eco_guard.tcl   (ECO_GUARD_ODB names the database)
source flow/scripts/eco_guard.tcl
set odb $::env(ECO_GUARD_ODB)
set failures 0

# A standard cell whose master has a twin at another threshold and a master of the same
# threshold with another name, both in the database's libraries.
proc pick {block} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*)_(L|R|SL)$} [$master getName] -> base vt]} continue
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set twin_vt [expr {$vt eq "SL" ? "R" : "SL"}]
    set twin [[ord::get_db] findMaster ${base}_$twin_vt]
    if {$twin eq "NULL"} continue
    foreach other {INVx1_ASAP7_75t BUFx2_ASAP7_75t NAND2xp5_ASAP7_75t} {
      set bad [[ord::get_db] findMaster ${other}_$vt]
      if {$bad ne "NULL" && $bad ne $master} {
        return [list $inst $twin $bad]
      }
    }
  }
  error "eco guard test: no cell with a threshold twin in $::odb"
}

read_db $odb
set block [ord::get_db_block]
lassign [pick $block] inst twin bad
set master [$inst getMaster]
lassign [$inst getLocation] x y
set cells [eco_cells $block]

# One case: the edit, the guard, then the undo, on the one database; the removal comes
# last, since it is not undone. want is "pass N", with N cells counted as swapped, or the
# pattern that the guard's message must match.
proc case {name edit undo want} {
  uplevel #0 $edit
  set failed [catch {eco_guard $::block $::cells} result]
  uplevel #0 $undo
  if {[lindex $want 0] eq "pass"} {
    set ok [expr {!$failed && $result == [lindex $want 1]}]
  } else {
    set ok [expr {$failed && [regexp $want $result]}]
  }
  puts [format "%-16s %-5s %s" $name [expr {$ok ? "ok" : "WRONG"}] $result]
  if {!$ok} {
    incr ::failures
  }
}

puts "eco guard test on $odb: [$inst getName] ([$master getName]), twin [$twin getName],\
  other master [$bad getName]"
case unchanged {} {} {pass 0}
case threshold-swap {$inst swapMaster $twin} {$inst swapMaster $master} {pass 1}
case other-master {$inst swapMaster $bad} {$inst swapMaster $master} {changed from}
case moved {$inst setLocation [expr {$x + 54}] $y} {$inst setLocation $x $y} {moved}
case new-cell {set new [odb::dbInst_create $block $bad eco_guard_test_new]} \
  {odb::dbInst_destroy $new} {is new}
case removed-cell {odb::dbInst_destroy $inst} {} {cells removed}

if {$failures} {
  puts "ECO GUARD CHECK FAIL: $failures of 6 cases wrong"
  exit 1
}
puts "ECO GUARD CHECK PASS: 6 of 6 cases"
