source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set failures {}

# CONSTRAINTS
# The committed SDC is read afresh, so that a name that matches nothing shows as it
# would at sign-off, and every endpoint must be constrained.
sta::redirect_string_begin
source $::env(SDC_FILE)
check_setup -verbose
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
    set listing 1
  } elseif {[info exists listing] && [string trim $line] ne ""} {
    lappend failures "constraints:   [string trim $line]"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "placement: [$inst getName] is not placed"
  }
}

# SUPPLY
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_place_checks.rpt w]
puts $report [join $failures "\n"]
close $report
if {[llength $failures]} {
  puts [join [lrange $failures 0 20] "\n"]
  error "placement checks: [llength $failures] failures, listed in 3_place_checks.rpt"
}
puts "placement checks: constraints, placement and supply connections are clean"
