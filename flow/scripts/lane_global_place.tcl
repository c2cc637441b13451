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

# COLUMN REGISTERS BESIDE THEIR TILE
# Each tile's copies of the tile reset and the sample valid (g_column) drive one tile pin
# within the tile's port budget, and take their own inputs a whole cycle ahead. Global
# placement left them between the reset synchronizer and the far columns (run signoff-4:
# u_tile_0's copy 131 um from its pin, 103.5 ps of wire and 315 ps of slew at the pin), so
# each register, and the inverter or buffers between it and its pin, goes LANE_COLUMN_INSET
# into the channel beside the pin.
set channel_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set inset [expr {round($::env(LANE_COLUMN_INSET) * $dbu)}]
set column_moved 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "kkr_tile"} continue
  if {![regexp {^u_tile_([0-9]+)$} [$tile getName] -> k]} {
    error "lane global place: tile instance [$tile getName] is not u_tile_K"
  }
  foreach {pin_name register} [list core_rst_n tile_rst_n smp_valid tile_smp_valid] {
    set iterm [$tile findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y < $channel_middle ? $y + $inset : $y - $inset}]
    set net [$iterm getNet]
    set reached 0
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "NULL"} {
        error "lane global place: [$tile getName]/$pin_name has no driver"
      }
      $driver setLocation $x $y
      if {[string match *DF* [[$driver getMaster] getName]]} {
        set name [string map {\\ ""} [$driver getName]]
        if {![string match "u_spine.g_column\\\[$k\\\].u_column.$register*" $name]} {
          error "lane global place: [$tile getName]/$pin_name comes from $name, not from column $k's $register"
        }
        set reached 1
        break
      }
      set inputs [lmap other [$driver getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      if {[llength $inputs] != 1} {
        error "lane global place: [$driver getName] between [$tile getName]/$pin_name and its register"
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {!$reached} {
      error "lane global place: no register drives [$tile getName]/$pin_name"
    }
    incr column_moved
  }
}
if {$column_moved != 16} {
  error "lane global place: $column_moved column registers moved, not 16"
}
puts "lane global place: $column_moved column registers beside their tile pins"

# ESTIMATOR STAGES ALONG THE CHANNEL
# The accumulator's update takes cycle_mean through the shifter, a compressor and a
# 30-bit adder, about 610 ps of logic at SS. Global placement puts the accumulator by
# the register port in the north-east slot and the first two stages by the input
# registers, so one or two stages carried all of the 460 um between them (lane-7: accum
# -227.6 ps at global route behind 400 um of wire from cycle_mean). So the cycle_mean
# registers go LANE_MEAN_REACH of wire from the accumulator, the cycle_sum registers
# halfway from the group sums to them, and the gates of each stage are laid out between
# its registers in order of logic depth. The route runs along the channel first.
proc ::lane_registers {block pattern} {
  lmap inst [$block getInsts] {
    expr {[string match $pattern [string map {\\ ""} [$inst getName]]]
      && [string match *DF* [[$inst getMaster] getName]] ? $inst : [continue]}
  }
}

proc ::lane_median {insts} {
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  set middle [expr {[llength $xs] / 2}]
  list [lindex $xs $middle] [lindex $ys $middle]
}

# A point at a distance along the route from one point to another, x first.
proc ::lane_along {from_x from_y to_x to_y distance} {
  set span_x [expr {abs($to_x - $from_x)}]
  if {$distance <= $span_x} {
    return [list [expr {$from_x + ($to_x < $from_x ? -$distance : $distance)}] $from_y]
  }
  set rest [expr {min($distance - $span_x, abs($to_y - $from_y))}]
  list $to_x [expr {$from_y + ($to_y < $from_y ? -$rest : $rest)}]
}

# The registers go to the end point, and the gates in their fan-in cone, less any that
# also drive logic elsewhere, between the start and the end by depth.
proc ::lane_spread_stage {block pattern from_x from_y to_x to_y} {
  set registers [::lane_registers $block $pattern]
  if {![llength $registers]} {
    error "lane global place: no register matches $pattern"
  }
  foreach inst $registers {
    $inst setLocation $to_x $to_y
  }
  set members [dict create]
  foreach inst $registers { dict set members [$inst getName] 1 }
  set data_pins {}
  foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
      if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
    }
  }
  if {[llength $data_pins] != [llength $registers]} {
    error "lane global place: [llength $data_pins] data pins for [llength $registers] registers of $pattern"
  }
  set gates {}
  foreach cell [get_fanin -to $data_pins -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match *DF* [[$inst getMaster] getName]]} continue
    dict set members [$inst getName] 1
    lappend gates $inst
  }
  set level [dict create]
  foreach inst $gates { dict set level [$inst getName] 1 }
  for {set round 0} {$round < [llength $gates]} {incr round} {
    set changed 0
    foreach inst $gates {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          set name [[$driver getInst] getName]
          if {![$driver isOutputSignal] || ![dict exists $level $name]} continue
          if {[dict get $level $name] >= [dict get $level [$inst getName]]} {
            dict set level [$inst getName] [expr {[dict get $level $name] + 1}]
            set changed 1
          }
        }
      }
    }
    if {!$changed} break
  }
  set depth [tcl::mathfunc::max 1 {*}[dict values $level]]
  set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set moved 0
  foreach inst $gates {
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} { set outside 1 }
      }
    }
    if {$outside} continue
    $inst setLocation {*}[::lane_along $from_x $from_y $to_x $to_y \
      [expr {$span * [dict get $level [$inst getName]] / ($depth + 1)}]]
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "lane global place: %d %s registers at (%.1f, %.1f) um, %d of %d gates over %d levels from (%.1f, %.1f) um" \
    [llength $registers] $pattern [expr {double($to_x) / $dbu}] [expr {double($to_y) / $dbu}] $moved \
    [llength $gates] $depth [expr {double($from_x) / $dbu}] [expr {double($from_y) / $dbu}]]
}

lassign [::lane_median [::lane_registers $block u_amp_est.group_rows*]] group_x group_y
lassign [::lane_median [::lane_registers $block u_amp_est.accum*]] accum_x accum_y
set route [expr {abs($accum_x - $group_x) + abs($accum_y - $group_y)}]
lassign [::lane_along $group_x $group_y $accum_x $accum_y \
  [expr {$route - round($::env(LANE_MEAN_REACH) * $dbu)}]] mean_x mean_y
set half [expr {(abs($mean_x - $group_x) + abs($mean_y - $group_y)) / 2}]
lassign [::lane_along $group_x $group_y $mean_x $mean_y $half] sum_x sum_y
::lane_spread_stage $block u_amp_est.cycle_sum* $group_x $group_y $sum_x $sum_y
::lane_spread_stage $block u_amp_est.cycle_mean* $sum_x $sum_y $mean_x $mean_y

# The timing-driven placer's buffers after cycle_mean stay where it left them, up to
# 130 um off the way to the accumulator (lane-10 trial), so they join their registers.
set pulled 0
set nets {}
foreach inst [::lane_registers $block u_amp_est.cycle_mean*] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
  }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]]} continue
      $inst setLocation $mean_x $mean_y
      incr pulled
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set nets $next
}
puts "lane global place: $pulled buffers after cycle_mean beside it"

# SCAN
source flow/scripts/scan_stitch.tcl
