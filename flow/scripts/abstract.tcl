source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# CONSTRAINTS
# The driving cells are left out, because write_timing_model would count them into
# every arc of the view.
set sdc [open $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).sdc]
set undriven [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $sdc] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $undriven $line
  }
}
close $sdc
close $undriven
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# One corner a session: with several corners loaded, every view would get the slow
# clock-to-output.
set views $::env(KKR_VIEWS)
file mkdir $views
write_timing_model $views/$::env(DESIGN_NAME)_$::env(KKR_VIEW).lib
if {$::env(KKR_VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
