# Sahiwal-KKR lane receiver

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 4

.PHONY: all test ci model tables crosscheck lock bench mutants mutant-traces fourstate gating scan-shift scan-shift-lane early floorplan-check eco-guard-check signoff clean

all: test

# GENERATED SOURCES
tables: rtl/kkr_tables_pkg.sv

rtl/kkr_tables_pkg.sv: model/gen_tables.py model/kkr_tables.py
	$(PYTHON) model/gen_tables.py $@

crosscheck: model/gen_crosscheck.py model/kkr_model.py model/kkr_tables.py
	$(PYTHON) model/gen_crosscheck.py

# MODEL
model:
	$(PYTHON) model/test_model.py

# SIGN-OFF GROUPS
lock:
	signoff lock

bench:
	signoff run signoff/kkr_lane.toml --only lock,design,bench

mutants:
	signoff run signoff/kkr_lane.toml --only lock,design,bench,coverage,mutants

fourstate:
	bash scripts/run_fourstate.sh

# Pin traces of the surviving mutants of the last lane mutants run, against the design
# without a mutant. MUTANTS_DIR names another run's mutants folder.
MUTANTS_DIR ?= $(BUILD)/signoff/kkr_lane/mutants
mutant-traces:
	$(PYTHON) scripts/mutant_traces.py $(MUTANTS_DIR) --out $(BUILD)/tb/mutant-traces --threads $(THREADS)

gating:
	bash scripts/run_gating_check.sh
# On the finished levels, so not part of CI. The lane's run takes about 5 minutes in Verilator.
# On the finished levels, so not part of CI. The lane's run takes about 5 minutes in Verilator.
LANE_FINAL_RESULTS = build/flow/lane/results/asap7/kkr_lane/base
scan-shift:
	bash scripts/run_scan_shift.sh

scan-shift-lane:
	LEVEL=lane NETLIST=$(LANE_FINAL_RESULTS)/6_final.v CHAINS=$(LANE_FINAL_RESULTS)/scan_chains.txt \
	  bash scripts/run_scan_shift.sh

include flow/flow.mk

# EARLY CHECKS AND FLOORPLAN TARGETS
TILE_PLACED = build/flow/tile/results/asap7/kkr_tile/base/3_place.odb
LANE_PLACED = build/flow/lane/results/asap7/kkr_lane/base/3_place.odb

early: tile-place lane-place
	signoff run signoff/kkr_tile.toml --early $(TILE_PLACED) --out build/signoff/tile-early
	signoff run signoff/kkr_lane.toml --early $(LANE_PLACED) --out build/signoff/lane-early

# The lane ECO stage's guard against edits other than threshold swaps, fed good and bad
# edits on the placed tile (tests/eco_guard.tcl).
eco-guard-check: tile-place
	ECO_GUARD_ODB=$(TILE_PLACED) openroad -exit -no_init tests/eco_guard.tcl

floorplan-check: tile-place lane-place
	$(PYTHON) scripts/check_floorplan.py --level both

# CONTINUOUS INTEGRATION
# The steps run in three groups side by side, one step at a time in each group, with
# thread counts that keep the groups within the machine's 15 cores. Every step writes
# its own log under build/ci, and the failing steps' logs are shown at the end.
CI_LOGS = $(BUILD)/ci
CI_FLOW_CORES = 8
CI_SIGNOFF_CORES = 5
CI_SHORT_CORES = 2
CI_STEPS = lock mutants tile-place lane-place lane-early lane-synth model table-survivors fourstate \
  gating eco-guard-check tile-early floorplan-check
CI_STEP_TARGETS = $(addprefix ci-,$(CI_STEPS))
CI_MAKE = $(MAKE) --no-print-directory
.PHONY: ci-steps $(CI_STEP_TARGETS)

test: ci

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(CI_MAKE) -k -j 3 ci-steps || status=1; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	for step in $(CI_STEPS); do cat $(CI_LOGS)/$$step.result 2>/dev/null || echo "$$step not run"; done; \
	for step in $(CI_STEPS); do \
	  if grep -q FAIL $(CI_LOGS)/$$step.result 2>/dev/null; then \
	    echo "---- $$step: last 40 lines of $(CI_LOGS)/$$step.log"; tail -n 40 $(CI_LOGS)/$$step.log; \
	  fi; \
	done; \
	exit $$status
	signoff lock

# SIGN-OFF GROUP
ci-lock: CI_COMMAND = signoff lock
ci-mutants: CI_COMMAND = signoff run signoff/kkr_lane.toml --only lock,design,bench,coverage,mutants \
  -j $(CI_SIGNOFF_CORES)
ci-mutants: ci-lock

# FLOW GROUP
ci-tile-place: CI_COMMAND = $(CI_MAKE) NUM_CORES=$(CI_FLOW_CORES) tile-place
ci-lane-place: CI_COMMAND = $(CI_MAKE) NUM_CORES=$(CI_FLOW_CORES) lane-place
ci-lane-early: CI_COMMAND = signoff run signoff/kkr_lane.toml --early $(LANE_PLACED) \
  --out build/signoff/lane-early -j $(CI_FLOW_CORES)
ci-lane-place: ci-tile-place ci-lane-synth
ci-lane-early: ci-lane-place

# SHORT GROUP
# Synthesis of the lane is single-threaded and needs no tile views, so it goes first
# here and is done long before the tile has been placed.
ci-lane-synth: CI_COMMAND = $(CI_MAKE) NUM_CORES=$(CI_SHORT_CORES) lane-synth
ci-model: CI_COMMAND = OPENBLAS_NUM_THREADS=$(CI_SHORT_CORES) $(CI_MAKE) model
ci-table-survivors: CI_COMMAND = $(PYTHON) scripts/table_survivors.py
ci-fourstate: CI_COMMAND = $(CI_MAKE) fourstate
ci-gating: CI_COMMAND = THREADS=$(CI_SHORT_CORES) $(CI_MAKE) gating
ci-eco-guard-check: CI_COMMAND = $(CI_MAKE) eco-guard-check
ci-tile-early: CI_COMMAND = signoff run signoff/kkr_tile.toml --early $(TILE_PLACED) \
  --out build/signoff/tile-early -j $(CI_SHORT_CORES)
ci-floorplan-check: CI_COMMAND = $(CI_MAKE) floorplan-check
ci-model: ci-lane-synth
ci-table-survivors: ci-model
ci-fourstate: ci-table-survivors
ci-gating: ci-fourstate
ci-eco-guard-check: ci-gating ci-tile-place
ci-tile-early: ci-eco-guard-check
ci-floorplan-check: ci-tile-early ci-lane-place

ci-steps: $(CI_STEP_TARGETS)
	@:

# Each step's command runs without the parent's make flags. A sub-make would otherwise
# take job slots from the other groups and build the ORFS goals of one recipe line
# (do-yosys-canonicalize do-yosys do-1_synth) side by side.
$(CI_STEP_TARGETS):
	@mkdir -p $(CI_LOGS); step=$(@:ci-%=%); start=$$(date +%s); echo "ci: $$step started"; \
	if ( unset MAKEFLAGS MFLAGS MAKELEVEL; $(CI_COMMAND) ) > $(CI_LOGS)/$$step.log 2>&1; then \
	  result=pass; else result=FAIL; fi; \
	echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee $(CI_LOGS)/$$step.result; \
	[ $$result = pass ]

# FULL SIGN-OFF
# Builds both levels to GDS, runs signoff on each and the project's own scripts, and
# ends with one table of results. It takes hours, so it is not part of CI.
signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow

# HAND-OFF
# The virus run's port vectors, dumped beside the sign-off bench (tb/kkr_vector_top.sv) and
# checked against its report and against the activity that the lane's sign-off used.
VIRUS_VECTORS ?= $(BUILD)/tb/virus
VECTOR_RTL = rtl/kkr_pkg.sv rtl/kkr_tables_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
.PHONY: virus-vectors clock-insertion handoff integration-figures
virus-vectors:
	rm -rf $(VIRUS_VECTORS)
	mkdir -p $(VIRUS_VECTORS)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(VIRUS_VECTORS)/asap7_seq_lvt.v
	timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module kkr_vector_top --Mdir $(VIRUS_VECTORS)/obj -o vectors -j $(THREADS) \
	  $(VIRUS_VECTORS)/asap7_seq_lvt.v $(VECTOR_RTL) tb/kkr_lane_tb.sv tb/kkr_vector_dump.sv tb/kkr_vector_top.sv \
	  > $(VIRUS_VECTORS)/build.log 2>&1
	timeout 600 $(VIRUS_VECTORS)/obj/vectors +verilator+seed+1 +test=virus +period_ns=0.8888 \
	  +vectors=$(VIRUS_VECTORS)/virus > $(VIRUS_VECTORS)/run.log 2>&1
	$(PYTHON) scripts/handoff.py vectors --folder $(VIRUS_VECTORS) \
	  --activity $(BUILD)/signoff/lane/activity/activity.tcl --report $(BUILD)/signoff/lane/report.json

# The clock insertion delay of each level alone, in every mode and at every corner, on
# the routed netlists and the sign-off SPEF.
clock-insertion:
	LANE_RESULTS=$(BUILD)/flow/lane/results/asap7/kkr_lane/base \
	  TILE_RESULTS=$(BUILD)/flow/tile/results/asap7/kkr_tile/base \
	  LANE_SIGNOFF=$(BUILD)/signoff/lane TILE_SIGNOFF=$(BUILD)/signoff/tile TILE_VIEWS=$(BUILD)/flow/tile/views \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_WORK=$(BUILD)/clock THREADS=$(THREADS) \
	  bash scripts/clock_insertion.sh

# The figures of the integration notes' sections Resets and Port budgets, read from the
# timing tables of both levels' sign-off folders. It judges nothing.
integration-figures:
	$(PYTHON) scripts/integration_figures.py $(BUILD)/signoff/lane $(BUILD)/signoff/tile

# Copies the finished levels' views and reports out of BUILD with a manifest, and builds
# nothing. The lane's stamps match this checkout only with LANE_TILE_VIEWS=views, as in
# make signoff.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN ?=
handoff:
	$(PYTHON) scripts/handoff.py collect --build $(BUILD) --vectors $(VIRUS_VECTORS) --out $(HANDOFF) \
	  --run '$(HANDOFF_RUN)' \
	  $(foreach stamp,$(TILE_SYNTH_STAMP) $(TILE_FLOORPLAN_STAMP) $(TILE_PLACE_STAMP) $(TILE_CTS_STAMP) \
	    $(TILE_ROUTE_STAMP) $(TILE_FINAL_STAMP) $(TILE_FINAL_VIEWS_STAMP),--stamp tile=$(notdir $(stamp))) \
	  $(foreach stamp,$(LANE_SYNTH_STAMP) $(LANE_FLOORPLAN_STAMP) $(LANE_PLACE_STAMP) $(LANE_CTS_STAMP) \
	    $(LANE_ROUTE_STAMP) $(LANE_ECO_STAMP) $(LANE_FINAL_STAMP),--stamp lane=$(notdir $(stamp)))
