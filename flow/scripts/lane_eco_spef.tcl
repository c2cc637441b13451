# Extraction of the routed lane for its ECO (lane_eco.tcl), in a session that writes no
# database, since extraction reorders the wires that it reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 5_route.sdc
set tech [ord::get_db_tech]

# The cuts take the platform's resistance per cut (its set_layer_rc -via figures, in
# kilohms), which the technology LEF lacks.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohms]} {
    [$tech findLayer $cut] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "lane eco: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(ECO_STEM).spef
