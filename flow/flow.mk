# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 4
PYTHON_EXE ?= python3
SLVT_LIMIT_PCT ?= 25
KKR_RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# The tile reads only its own units, so that a change at the top leaves it alone.
TILE_RTL_FILES = $(addprefix rtl/,kkr_pkg.sv kkr_tables_pkg.sv kkr_clock_gate.sv kkr_csa_tree.sv \
  kkr_log.sv kkr_hilbert.sv kkr_phasor.sv kkr_carrier.sv kkr_tile.sv)

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4
# is the only flop with Q and has no scan twin, so flops map to DFFHQN instead.
# Synthesis maps to LVT and RVT only, and SLVT, larger scan flops and clock gates
# enter through timing repair.
KKR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
KKR_DONT_USE_SYNTH = $(KKR_DONT_USE) SDF* ICG* *_ASAP7_75t_SL

TILE_WORK = $(abspath $(FLOW_BUILD))/tile
LANE_WORK = $(abspath $(FLOW_BUILD))/lane
TILE_REPORTS = $(TILE_WORK)/reports/asap7/kkr_tile/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/kkr_lane/base
STAGE_TIMES = $(abspath $(FLOW_BUILD))/stage_times.txt

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES)
TILE_FLOW = $(FLOW_ORFS) KKR_RTL_FILES='$(TILE_RTL_FILES)' DESIGN_CONFIG=flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK)
# The lane is placed against the placed tile's views until the tile is finished.
LANE_TILE_VIEWS ?= views_placed
LANE_FLOW = $(FLOW_ORFS) KKR_RTL_FILES='$(KKR_RTL_FILES)' DESIGN_CONFIG=flow/lane/config.mk \
  WORK_HOME=$(LANE_WORK) \
  TILE_VIEWS=$(TILE_WORK)/$(LANE_TILE_VIEWS)
TILE_ORFS = $(TILE_FLOW) DONT_USE_CELLS='$(KKR_DONT_USE)'
LANE_ORFS = $(LANE_FLOW) DONT_USE_CELLS='$(KKR_DONT_USE)'
TILE_SYNTH_ORFS = $(TILE_FLOW) DONT_USE_CELLS='$(KKR_DONT_USE_SYNTH)'
# From the clock tree on, repair sees the slow corner for setup and the fast for hold.
TWO_CORNERS = CORNERS='slow fast' SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_SLOW_LIBS)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_FAST_LIBS)'
TILE_BACKEND_ORFS = $(TILE_ORFS) $(TWO_CORNERS)
LANE_SYNTH_ORFS = $(LANE_FLOW) DONT_USE_CELLS='$(KKR_DONT_USE_SYNTH)'

# STAGE HASHES
# A stage is redone when the content of its inputs changes: each stamp is named by a
# hash of its own inputs and of the stage before it, never by file dates. A stage reads
# only its own sections of a level's configuration.
stage_hash = $(shell (printf '%s\n' '$(1)'; cat $(2)) | sha1sum | cut -c1-16)
config_section = $(shell awk '/^# ($(2))$$/ {on = 1} /^$$/ {on = 0} on' $(1) | sha1sum | cut -c1-16)

FLOW_SETTINGS = $(FLOW_HOME) $(KKR_DONT_USE) $(KKR_DONT_USE_SYNTH)
TILE_SYNTH_HASH := $(call stage_hash,$(FLOW_SETTINGS) $(TILE_RTL_FILES) \
  $(call config_section,flow/tile/config.mk,DESIGN|SYNTHESIS), \
  $(TILE_RTL_FILES) flow/scripts/synth.tcl flow/scripts/unit_cells.py $(wildcard flow/sdc/kkr_tile.*.sdc))
TILE_FLOORPLAN_HASH := $(call stage_hash,$(TILE_SYNTH_HASH) $(call config_section,flow/tile/config.mk,FLOORPLAN), \
  flow/scripts/floorplan_size.py flow/scripts/flow_config.py flow/scripts/tile_pins.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl)
TILE_PLACE_HASH := $(call stage_hash,$(TILE_FLOORPLAN_HASH) $(call config_section,flow/tile/config.mk,PLACEMENT), \
  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/place_checks.tcl \
  flow/scripts/vt_share.tcl)
TILE_ABSTRACT_HASH := $(call stage_hash,$(TILE_PLACE_HASH),flow/scripts/abstract.tcl)
TILE_CTS_HASH := $(call stage_hash,$(TILE_PLACE_HASH) $(call config_section,flow/tile/config.mk,CLOCK TREE), \
  flow/scripts/cts_wire.tcl flow/scripts/tile_cts.tcl flow/scripts/clock_branches.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/clock_on_straps.tcl)
TILE_ROUTE_HASH := $(call stage_hash,$(TILE_CTS_HASH) $(call config_section,flow/tile/config.mk,ROUTING))
TILE_FINAL_HASH := $(call stage_hash,$(TILE_ROUTE_HASH) $(call config_section,flow/tile/config.mk,FINISH))
TILE_FINAL_VIEWS_HASH := $(call stage_hash,$(TILE_FINAL_HASH),flow/scripts/abstract.tcl)
LANE_SYNTH_HASH := $(call stage_hash,$(FLOW_SETTINGS) $(KKR_RTL_FILES) \
  $(call config_section,flow/lane/config.mk,DESIGN|SYNTHESIS), \
  $(KKR_RTL_FILES) flow/scripts/synth.tcl flow/scripts/unit_cells.py $(wildcard flow/sdc/kkr_lane.*.sdc))
LANE_TILE_HASH = $(if $(filter views,$(LANE_TILE_VIEWS)),$(TILE_FINAL_VIEWS_HASH),$(TILE_ABSTRACT_HASH))
LANE_FLOORPLAN_HASH := $(call stage_hash,$(LANE_SYNTH_HASH) $(LANE_TILE_HASH) $(LANE_TILE_VIEWS) \
  $(call config_section,flow/lane/config.mk,TILE VIEWS|FLOORPLAN), \
  flow/scripts/floorplan_size.py flow/scripts/flow_config.py flow/scripts/lane_pins.tcl \
  flow/scripts/lane_macros.tcl flow/scripts/scan_swap.tcl flow/scripts/lane_pdn.tcl \
  flow/scripts/lane_bumps.tcl)
LANE_PLACE_HASH := $(call stage_hash,$(LANE_FLOORPLAN_HASH) $(call config_section,flow/lane/config.mk,PLACEMENT), \
  flow/scripts/lane_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/place_checks.tcl \
  flow/scripts/vt_share.tcl)
LANE_GRT_HASH := $(call stage_hash,$(LANE_PLACE_HASH),flow/scripts/lane_grt.tcl flow/scripts/channel_cut.py)
LANE_CTS_HASH := $(call stage_hash,$(LANE_PLACE_HASH) $(call config_section,flow/lane/config.mk,CLOCK TREE), \
  flow/scripts/cts_wire.tcl flow/scripts/lane_cts.tcl flow/scripts/clock_branches.tcl flow/scripts/cts_repair.tcl)
LANE_ROUTE_HASH := $(call stage_hash,$(LANE_CTS_HASH) $(call config_section,flow/lane/config.mk,ROUTING))
LANE_ECO_HASH := $(call stage_hash,$(LANE_ROUTE_HASH) $(call config_section,flow/lane/config.mk,ECO), \
  flow/scripts/lane_eco_spef.tcl flow/scripts/lane_eco.tcl flow/scripts/eco_guard.tcl \
  flow/scripts/lane_eco_route.tcl flow/scripts/lane_eco_hold.tcl flow/scripts/grid_stacks.tcl \
  flow/sdc/kkr_lane.func.sdc flow/sdc/kkr_lane.shift.sdc flow/sdc/kkr_lane.common.sdc)
LANE_FINAL_HASH := $(call stage_hash,$(LANE_ECO_HASH) $(call config_section,flow/lane/config.mk,FINISH), \
  flow/scripts/lane_layer_rc.tcl)

TILE_SYNTH_STAMP = $(TILE_WORK)/stamps/synth-$(TILE_SYNTH_HASH)
TILE_FLOORPLAN_STAMP = $(TILE_WORK)/stamps/floorplan-$(TILE_FLOORPLAN_HASH)
TILE_PLACE_STAMP = $(TILE_WORK)/stamps/place-$(TILE_PLACE_HASH)
TILE_ABSTRACT_STAMP = $(TILE_WORK)/stamps/abstract-$(TILE_ABSTRACT_HASH)
TILE_CTS_STAMP = $(TILE_WORK)/stamps/cts-$(TILE_CTS_HASH)
TILE_ROUTE_STAMP = $(TILE_WORK)/stamps/route-$(TILE_ROUTE_HASH)
TILE_FINAL_STAMP = $(TILE_WORK)/stamps/final-$(TILE_FINAL_HASH)
TILE_FINAL_VIEWS_STAMP = $(TILE_WORK)/stamps/finalviews-$(TILE_FINAL_VIEWS_HASH)
LANE_SYNTH_STAMP = $(LANE_WORK)/stamps/synth-$(LANE_SYNTH_HASH)
LANE_FLOORPLAN_STAMP = $(LANE_WORK)/stamps/floorplan-$(LANE_FLOORPLAN_HASH)
LANE_PLACE_STAMP = $(LANE_WORK)/stamps/place-$(LANE_PLACE_HASH)
LANE_GRT_STAMP = $(LANE_WORK)/stamps/grt-$(LANE_GRT_HASH)
LANE_CTS_STAMP = $(LANE_WORK)/stamps/cts-$(LANE_CTS_HASH)
LANE_ROUTE_STAMP = $(LANE_WORK)/stamps/route-$(LANE_ROUTE_HASH)
LANE_FINAL_STAMP = $(LANE_WORK)/stamps/final-$(LANE_FINAL_HASH)
LANE_ECO_STAMP = $(LANE_WORK)/stamps/eco-$(LANE_ECO_HASH)
LANE_TILE_STAMP = $(if $(filter views,$(LANE_TILE_VIEWS)),$(TILE_FINAL_VIEWS_STAMP),$(TILE_ABSTRACT_STAMP))

# Start the clock, run the recipe's commands, then log the stage's wall time and stamp it.
define stage_start
@mkdir -p $(dir $@) && rm -f $(dir $@)$(firstword $(subst -, ,$(notdir $@)))-*
@date +%s > $@.start
endef
define stage_done
@echo "$(1) $$(( $$(date +%s) - $$(cat $@.start) )) s" | tee -a $(STAGE_TIMES)
@mv $@.start $@
endef

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-cts tile-route tile-final tile-views
.PHONY: lane-synth lane-floorplan lane-place lane-grt lane-cts lane-route lane-final lane-eco lane-views vt-share lane-power-sources lane-sources-check lane-clock-report

# TILE
tile-synth: $(TILE_SYNTH_STAMP)
$(TILE_SYNTH_STAMP):
	$(stage_start)
	$(TILE_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call stage_done,tile-synth)

tile-floorplan: $(TILE_FLOORPLAN_STAMP)
$(TILE_FLOORPLAN_STAMP): | $(TILE_SYNTH_STAMP)
	$(stage_start)
	cd flow/scripts && $(PYTHON_EXE) floorplan_size.py tile --config ../tile/config.mk \
	  --stat $(TILE_REPORTS)/synth_stat.txt --output $(TILE_WORK)/floorplan.mk \
	  | tee $(TILE_REPORTS)/floorplan_size.txt
	$(TILE_ORFS) do-floorplan
	$(call stage_done,tile-floorplan)

tile-place: $(TILE_PLACE_STAMP)
$(TILE_PLACE_STAMP): | $(TILE_FLOORPLAN_STAMP)
	$(stage_start)
	$(TILE_ORFS) do-place
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=3_6_place_checks
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=3_7_vt_share \
	  VT_SHARE_ODB=3_place.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)
	$(call stage_done,tile-place)

tile-abstract: $(TILE_ABSTRACT_STAMP)
$(TILE_ABSTRACT_STAMP): | $(TILE_PLACE_STAMP)
	$(stage_start)
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_SOURCE=3_place CORNER=WC KKR_VIEW=slow \
	  KKR_VIEWS=$(TILE_WORK)/views_placed
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_SOURCE=3_place CORNER=BC KKR_VIEW=fast \
	  KKR_VIEWS=$(TILE_WORK)/views_placed
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	  ABSTRACT_SOURCE=3_place CORNER=TC KKR_VIEW=typical \
	  KKR_VIEWS=$(TILE_WORK)/views_placed
	$(call stage_done,tile-abstract)

tile-cts: $(TILE_CTS_STAMP)
$(TILE_CTS_STAMP): | $(TILE_PLACE_STAMP)
	$(stage_start)
	$(TILE_BACKEND_ORFS) do-cts
	$(call stage_done,tile-cts)

tile-route: $(TILE_ROUTE_STAMP)
$(TILE_ROUTE_STAMP): | $(TILE_CTS_STAMP)
	$(stage_start)
	$(TILE_BACKEND_ORFS) do-route
	$(call stage_done,tile-route)

tile-final: $(TILE_FINAL_STAMP)
$(TILE_FINAL_STAMP): | $(TILE_ROUTE_STAMP)
	$(stage_start)
	$(TILE_BACKEND_ORFS) do-finish do-gds
	$(call stage_done,tile-final)

# Views of the finished tile for the lane, each corner in a session of its own.
tile-views: $(TILE_FINAL_VIEWS_STAMP)
$(TILE_FINAL_VIEWS_STAMP): | $(TILE_FINAL_STAMP)
	$(stage_start)
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=final_views_slow \
	  ABSTRACT_SOURCE=6_final CORNER=WC KKR_VIEW=slow \
	  KKR_VIEWS=$(TILE_WORK)/views
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=final_views_fast \
	  ABSTRACT_SOURCE=6_final CORNER=BC KKR_VIEW=fast \
	  KKR_VIEWS=$(TILE_WORK)/views
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=final_views_typical \
	  ABSTRACT_SOURCE=6_final CORNER=TC KKR_VIEW=typical \
	  KKR_VIEWS=$(TILE_WORK)/views
	$(call stage_done,tile-views)

# LANE
# Synthesis sees the tile as a black box from its RTL ports, so it needs no tile views.
lane-synth: $(LANE_SYNTH_STAMP)
$(LANE_SYNTH_STAMP):
	$(stage_start)
	$(LANE_SYNTH_ORFS) KKR_STAGE=synth do-yosys-canonicalize do-yosys
	$(call stage_done,lane-synth)

lane-floorplan: $(LANE_FLOORPLAN_STAMP)
$(LANE_FLOORPLAN_STAMP): | $(LANE_SYNTH_STAMP) $(LANE_TILE_STAMP)
	$(stage_start)
	mkdir -p $(LANE_REPORTS)
	cd flow/scripts && $(PYTHON_EXE) floorplan_size.py lane --config ../lane/config.mk \
	  --lef $(TILE_WORK)/$(LANE_TILE_VIEWS)/kkr_tile.lef --output $(LANE_WORK)/floorplan.mk \
	  | tee $(LANE_REPORTS)/floorplan_size.txt
	$(LANE_ORFS) do-1_synth do-floorplan
	$(call stage_done,lane-floorplan)

lane-place: $(LANE_PLACE_STAMP)
$(LANE_PLACE_STAMP): | $(LANE_FLOORPLAN_STAMP)
	$(stage_start)
	$(LANE_ORFS) do-place
	$(LANE_ORFS) run RUN_SCRIPT=flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=3_6_place_checks
	$(LANE_ORFS) run RUN_SCRIPT=flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=3_7_vt_share \
	  VT_SHARE_ODB=3_place.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)
	$(call stage_done,lane-place)

lane-grt: $(LANE_GRT_STAMP)
$(LANE_GRT_STAMP): | $(LANE_PLACE_STAMP)
	$(stage_start)
	$(LANE_ORFS) run RUN_SCRIPT=flow/scripts/lane_grt.tcl RUN_LOG_NAME_STEM=5_1_grt_placed
	$(call stage_done,lane-grt)

# The lane's back end runs on the finished tile's views: make lane-final LANE_TILE_VIEWS=views
LANE_BACKEND_ORFS = $(LANE_ORFS) $(TWO_CORNERS)

lane-cts: $(LANE_CTS_STAMP)
$(LANE_CTS_STAMP): | $(LANE_PLACE_STAMP)
	$(stage_start)
	$(LANE_BACKEND_ORFS) do-cts
	$(call stage_done,lane-cts)

lane-route: $(LANE_ROUTE_STAMP)
$(LANE_ROUTE_STAMP): | $(LANE_CTS_STAMP)
	$(stage_start)
	$(LANE_BACKEND_ORFS) do-route
	$(call stage_done,lane-route)

# The ECO reads the router's database (5_3_fillcell.odb, which it leaves as it is) and
# writes the one that the finish reads (5_route.odb), so it can run again at any time.
# Threshold swaps come first, then buffers and their route, then swaps again on the new
# wires.
lane-eco: $(LANE_ECO_STAMP)
$(LANE_ECO_STAMP): | $(LANE_ROUTE_STAMP)
	$(stage_start)
	$(LANE_BACKEND_ORFS) run RUN_SCRIPT=flow/scripts/lane_eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef \
	  ECO_FROM=5_3_fillcell.odb ECO_STEM=5_4_eco
	$(LANE_BACKEND_ORFS) run RUN_SCRIPT=flow/scripts/lane_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_FROM=5_3_fillcell.odb ECO_MARKERS=5_route_drc.rpt ECO_STEM=5_4_eco ECO_TO=5_4_eco.odb
	for mode in func shift; do \
	  $(LANE_ORFS) run RUN_SCRIPT=flow/scripts/lane_eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold_$$mode \
	    ECO_MODE=$$mode CORNER=BC ADDITIONAL_LIBS=$(TILE_WORK)/$(LANE_TILE_VIEWS)/kkr_tile_fast.lib || exit 1; \
	done
	$(LANE_BACKEND_ORFS) run RUN_SCRIPT=flow/scripts/lane_eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	$(LANE_BACKEND_ORFS) run RUN_SCRIPT=flow/scripts/lane_eco_spef.tcl RUN_LOG_NAME_STEM=5_6_eco_spef \
	  ECO_FROM=5_5_eco_route.odb ECO_STEM=5_6_eco
	$(LANE_BACKEND_ORFS) run RUN_SCRIPT=flow/scripts/lane_eco.tcl RUN_LOG_NAME_STEM=5_6_eco \
	  ECO_FROM=5_5_eco_route.odb ECO_MARKERS=5_5_eco_route_drc.rpt ECO_STEM=5_6_eco ECO_TO=5_route.odb
	$(call stage_done,lane-eco)

lane-final: $(LANE_FINAL_STAMP)
$(LANE_FINAL_STAMP): | $(LANE_ECO_STAMP)
	$(stage_start)
	$(LANE_BACKEND_ORFS) do-finish do-gds
	$(call stage_done,lane-final)

# Clock arrival by group of registers (each gate's branch, each hierarchy level), the port
# registers against the mean and the tile clock pins, at the slow corner, on a saved
# database of the lane: make lane-clock-report [LANE_CLOCK_ODB=6_final.odb]
LANE_CLOCK_ODB ?= 4_cts.odb
lane-clock-report: | $(LANE_CTS_STAMP)
	$(LANE_ORFS) run RUN_SCRIPT=flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_REPORT_ODB=$(LANE_CLOCK_ODB) CORNER=WC

# Views of the finished lane for chip integration, each corner in a session of its own
# and each against the tile's view of the same corner.
LANE_VIEWS_VARIANT ?= base
lane-views: | $(LANE_FINAL_STAMP)
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_VIEWS_VARIANT) run RUN_SCRIPT=flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_slow ABSTRACT_SOURCE=6_final CORNER=WC KKR_VIEW=slow \
	  ADDITIONAL_LIBS=$(TILE_WORK)/views/kkr_tile_slow.lib KKR_VIEWS=$(LANE_WORK)/views
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_VIEWS_VARIANT) run RUN_SCRIPT=flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_fast ABSTRACT_SOURCE=6_final CORNER=BC KKR_VIEW=fast \
	  ADDITIONAL_LIBS=$(TILE_WORK)/views/kkr_tile_fast.lib KKR_VIEWS=$(LANE_WORK)/views
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_VIEWS_VARIANT) run RUN_SCRIPT=flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_typical ABSTRACT_SOURCE=6_final CORNER=TC KKR_VIEW=typical \
	  ADDITIONAL_LIBS=$(TILE_WORK)/views/kkr_tile_typical.lib KKR_VIEWS=$(LANE_WORK)/views
	$(PYTHON) flow/scripts/lef_keepout.py $(LANE_WORK)/views/kkr_lane.lef

# SLVT share of both finished levels, each against its cap.
vt-share: | $(TILE_FINAL_STAMP) $(LANE_FINAL_STAMP)
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=6_vt_share \
	  VT_SHARE_ODB=6_final.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)
	$(LANE_ORFS) run RUN_SCRIPT=flow/scripts/vt_share.tcl RUN_LOG_NAME_STEM=6_vt_share \
	  VT_SHARE_ODB=6_final.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)

# The bump feed points come from the floorplan and are kept in signoff/ for sign-off.
LANE_SOURCES = signoff/kkr_lane.sources.toml
lane-power-sources: $(LANE_FLOORPLAN_STAMP)
	( printf '%s\n' '# Generated by flow/scripts/lane_bumps.tcl (make lane-power-sources): one source point on' \
	    '# each M9 strap under a bump of its net.'; \
	  cat $(LANE_WORK)/results/asap7/kkr_lane/base/power_sources.toml ) > $(LANE_SOURCES)

# Fails when the committed feed points differ from the floorplan's.
lane-sources-check: $(LANE_FLOORPLAN_STAMP)
	tail -n +3 $(LANE_SOURCES) | cmp - $(LANE_WORK)/results/asap7/kkr_lane/base/power_sources.toml

.DEFAULT_GOAL := $(flow_default_goal)
