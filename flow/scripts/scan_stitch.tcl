set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The register or port that feeds a pin, through buffers and inverters.
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Names made here carry no brackets, dots or escapes, which the netlist and SPEF writers
# quote in different ways, so that parasitics and power find every new instance and net.
proc plain {name} {
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  return [string trimright $name _]
}

# Every scan port keeps a buffer of its own, next to its pin.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set cell $::env(SCAN_PORT_BUFFER)
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [plain scan_buffer_[$bterm getName]]]
  $buffer setLocation [expr {[$box xMin]}] [expr {[$box yMin]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The net that a chain starts from: the output of the scan_in port's buffer.
proc chain_start {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [port_net $bterm]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
    set buffer [lindex $loads 0]
  } else {
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $net
  }
  return [output_net [$buffer findITerm Y] [plain ${port}_buffered]]
}

# Hand a chain's last net to the scan_out port's buffer.
proc chain_end {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set port_net [port_net $bterm]
  set source [driver $port_net]
  if {$source ne "NULL" && [is_buffer [$source getInst]]} {
    reconnect [[$source getInst] findITerm A] $net
  } else {
    if {$source ne "NULL"} {
      $source disconnect
    }
    if {$net eq $port_net} {
      set net [odb::dbNet_create [ord::get_db_block] [plain scan_end_[$bterm getName]]]
      $source connect $net
    }
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
}

# A chain that the RTL left as a wire from scan_in to scan_out is cut. The buffers at
# both ports stay, and those between them go.
proc cut_feedthrough {chain} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$in_net eq "NULL" || $net eq "NULL"} {
    return
  }
  set path {}
  while {$net ne $in_net} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return
    }
    lappend path [$source getInst]
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {![llength $path]} {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
    return
  }
  [[lindex $path 0] findITerm A] disconnect
  foreach buffer [lrange $path 1 end-1] {
    odb::dbInst_destroy $buffer
  }
}

# CLOCK DOMAINS
set domains {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# SYNCHRONIZERS
# A first stage takes its D from another clock domain or an asynchronous port. Its
# second stage follows it directly in the chain, so no chain ends on a first stage.
set domain_of {}
dict for {clock insts} $domains {
  foreach inst $insts { dict set domain_of $inst $clock }
}
set second_stage {}
dict for {clock insts} $domains {
  foreach inst $insts {
    set source [data_source [[$inst findITerm D] getNet]]
    set foreign [expr {$source in [env_var_or_empty SCAN_ASYNC_PORTS]
      || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock)}]
    if {!$foreign} continue
    set next {}
    foreach candidate $insts {
      if {[data_source [[$candidate findITerm D] getNet]] eq $inst} {
        lappend next $candidate
      }
    }
    if {[llength $next] != 1} {
      error "scan stitch: synchronizer [$inst getName] feeds [llength $next] flops"
    }
    dict set second_stage $inst [lindex $next 0]
  }
}
puts "scan stitch: [dict size $second_stage] synchronizers"

# ORDER BY LOCATION
# Each domain's flops are cut into strips of equal count from west to east. A chain
# runs through its strip in columns about 5 um wide, down the first and up the next,
# so it starts and ends at the north side, where the scan pins are.
proc chain_order {insts chains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed [lsort -real -index 1 [lmap inst $insts {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }]]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $placed [expr {$chain * [llength $placed] / $chains}] \
      [expr {($chain + 1) * [llength $placed] / $chains - 1}]]
    set west [lindex $strip 0 1]
    set width [expr {[lindex $strip end 1] - $west}]
    set columns [expr {max(2, 2 * round($width / 10.0))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set low [expr {$west + $column * $width / $columns}]
      set high [expr {$column == $columns - 1 ? 1e9 : $west + ($column + 1) * $width / $columns}]
      set members [lmap item $strip {
        expr {[lindex $item 1] >= $low && [lindex $item 1] < $high ? $item : [continue]}
      }]
      set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
      lappend order {*}[lmap item [lsort -real $direction -index 2 $members] {lindex $item 0}]
    }
    lappend orders $order
  }
  return $orders
}

proc keep_stages_together {order second_stage} {
  set seconds [dict values $second_stage]
  set result {}
  foreach inst $order {
    if {$inst in $seconds} continue
    lappend result $inst
    if {[dict exists $second_stage $inst]} {
      lappend result [dict get $second_stage $inst]
    }
  }
  return $result
}

# STITCH REGISTER CHAINS
set chain_count [expr {$::env(SCAN_FIRST_CHAIN) + [tcl::mathop::+ {*}[dict values $::env(SCAN_CHAINS)]]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  cut_feedthrough $chain
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain $::env(SCAN_FIRST_CHAIN)
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  foreach order [chain_order [dict get $domains $clock] $chains] {
    set order [keep_stages_together $order $second_stage]
    set net [chain_start "scan_in\[$chain\]"]
    foreach inst $order {
      reconnect [$inst findITerm SI] $net
      set net [output_net [$inst findITerm QN] [plain "scan_${chain}_[$inst getName]"]]
      puts $listing "$chain $clock [$inst getName]"
    }
    chain_end "scan_out\[$chain\]" $net
    puts $report [format "chain %2d  %-9s %6d flops" $chain $clock [llength $order]]
    incr chain
  }
}

# STITCH CHAINS THROUGH HARD BLOCKS
# Chain j enters the first block's scan_in[j] and leaves the last block's scan_out[j].
set through [env_var_or_empty SCAN_THROUGH_INSTS]
if {[llength $through]} {
  for {set index 0} {$index < $::env(SCAN_THROUGH_CHAINS)} {incr index} {
    set net [chain_start "scan_in\[$index\]"]
    foreach name $through {
      set inst [$block findInst $name]
      reconnect [$inst findITerm "scan_in\[$index\]"] $net
      set net [output_net [$inst findITerm "scan_out\[$index\]"] "scan_${index}_$name"]
      puts $listing "$index block $name"
    }
    chain_end "scan_out\[$index\]" $net
    puts $report [format "chain %2d  %-9s %6d blocks" $index through [llength $through]]
  }
}
close $listing
close $report

# UNUSED TIE CELLS AND NETS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[driver_pin $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
