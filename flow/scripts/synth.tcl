source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# BLACK BOXES
# The SystemVerilog reader hands a black box's generate variables to its instances as
# parameters, which the netlist readers downstream refuse. Instances keep none.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  set text [tee -q -s result.string dump t:$box]
  foreach {- name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$box
  }
}

# UNITS KEPT UNTIL THE REPORT
# The reader gives every instance its own module, named UNIT$PATH.
foreach unit $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete {t:$print}
opt -purge

# REGISTER NAMES
# Each flop is named after the register bit it drives, so that equivalence and the
# scan scripts see RTL names.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# CELLS PER UNIT
tee -q -o $::env(REPORTS_DIR)/synth_hier_stat.json stat -json {*}$lib_args
exec $::env(PYTHON_EXE) flow/scripts/unit_cells.py $::env(REPORTS_DIR)/synth_hier_stat.json \
  $::env(DESIGN_NAME) {*}$::env(SYNTH_KEEP_MODULES) > $::env(REPORTS_DIR)/synth_unit_cells.txt
log [exec cat $::env(REPORTS_DIR)/synth_unit_cells.txt]

setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean

# NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
