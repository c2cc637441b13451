# Sahiwal-KKR lane receiver

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 4

.PHONY: all test ci model tables crosscheck lock bench mutants fourstate gating scan-shift scan-shift-lane early floorplan-check eco-guard-check signoff clean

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

gating:
	bash scripts/run_gating_check.sh

# On the finished levels, so not part of CI. The lane's run takes about 90 minutes.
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
test: ci

ci: model lock mutants fourstate gating tile-place lane-place early floorplan-check eco-guard-check
	signoff lock

# FULL SIGN-OFF
# Builds both levels to GDS, runs signoff on each and the project's own scripts, and
# ends with one table of results. It takes hours, so it is not part of CI.
signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow
