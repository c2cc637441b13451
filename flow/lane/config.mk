# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = kkr_lane
export DESIGN_NICKNAME = kkr_lane

# SYNTHESIS
# The tile is a black box here, taken from its RTL ports.
export VERILOG_FILES = $(KKR_RTL_FILES)
export SDC_FILE = flow/sdc/kkr_lane.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_BLACKBOXES = kkr_tile
export SYNTH_KEEP_MODULES = kkr_spine kkr_amp_est kkr_regs kkr_config_reg kkr_column_ctrl kkr_adder
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
# ABC maps against the logic's share of the period, as in the tile.
export ABC_CLOCK_PERIOD_IN_PS = 620

# TILE VIEWS
# From the netlist onwards the tile is a macro with the placed tile's abstract.
ifneq ($(KKR_STAGE),synth)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/kkr_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/kkr_tile_slow.lib
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/kkr_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/kkr_tile_fast.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/../results/asap7/kkr_tile/base/6_final.gds
endif

# FLOORPLAN
export LANE_EDGE_MARGIN = 5
export LANE_CHANNEL = 10
export LANE_CORE_MARGIN = 1.08
export LANE_GRID = 2.16
export LANE_KEEPOUT = 0.2
export LANE_TOP_ROW_ORIENT = MX
export LANE_BOTTOM_ROW_ORIENT = MY
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = flow/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/lane_macros.tcl
export PDN_TCL = flow/scripts/lane_pdn.tcl
export POST_PDN_TCL = flow/scripts/lane_bumps.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = flow/scripts/lane_global_place.tcl
export LANE_OUTPUT_INSET = 12
export LANE_MEAN_REACH = 60
export LANE_COLUMN_INSET = 3
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
# Long channel nets gained up to 50% of slew from placement estimates to extraction in
# lane-1, so repair aims below the limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SCAN_CHAINS = core_clk 1 mgmt_clk 1
export SCAN_FIRST_CHAIN = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_THROUGH_INSTS = u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
export SCAN_THROUGH_CHAINS = 8
export SCAN_ASYNC_PORTS = core_rst_n mgmt_rst_n

# CLOCK TREE
# Repair moves to POST_CTS_TCL, after the SDC is read again against the built tree.
export PRE_CTS_TCL = flow/scripts/cts_wire.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/lane_cts.tcl
export LANE_INPUT_GATE = u_input_gate.u_icg
export LANE_INPUT_GATE_PIN = smp_valid
export KKR_FLOW_SDC = flow/sdc/kkr_lane.flow.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# One tile to a macro cluster (-macro_clustering_size 1) crashed the tree builder while
# it wrote its nets, so sinks far from their leaf get a buffer after the tree instead.
export CLOCK_SINK_REACH = 50
export CLOCK_SINK_BUFFER = BUFx12f_ASAP7_75t_L
# Far sinks of one leaf within 20 um of each other share their buffer (lane_cts.tcl).
export CLOCK_SINK_CLUSTER = 20
# Port-register leaves within 12 ps of the mean arrival at SS. A BUFx2 ahead of a gate
# moved its branch by 18 to 24 ps at SS in the lane-5 trial's tree.
export CLOCK_LEAF_TOLERANCE = 12
export CLOCK_DELAY_STEP = 25
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_LEAF_ROUNDS = 8
# Every early leaf is delayed, not only port-register leaves, since core skew counts every
# register (lane-12 trial at the tree: the top's registers from 727.9 to 888.9 ps).
export CLOCK_LEAF_SCOPE = all
# Sign-off read hold up to 25 ps worse than the flow after routing (lane-1), but a 30 ps
# margin ran the hold repair out of buffers (RSZ-0060 at 7,646), because the tree starts
# 110 ps out of balance. The rest is left to the ECO stage on extracted wires.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 0
# The router's stubborn-tiles passes took its memory from 19 GB past the machine's 47 GB
# on eight threads, and the kernel stopped it twice in the first of them (lane-2;
# signoff-4, with 41 markers left after eight passes). With 8 here the router ends after
# that first stubborn pass, its ninth (lane-17: 6 markers left, 29.4 GB at its peak, with
# nothing else running), and the markers it leaves stay open for the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 8

# FINISH
export PRE_FINAL_REPORT_TCL = flow/scripts/lane_layer_rc.tcl

# ECO
# Rounds of threshold swaps on failing setup paths of the extracted wires.
export ECO_SETUP_ROUNDS = 6
# Hold slack that a cell made faster keeps at its output, in ps.
export ECO_HOLD_GUARD = 15
# Rounds of threshold swaps on failing hold paths, and the setup slack that a cell made
# slower keeps at its output, in ps.
export ECO_HOLD_ROUNDS = 6
export ECO_SETUP_GUARD = 40
# Buffers for the misses that no threshold swap mends (lane_eco_route.tcl): a slow buffer
# ahead of each endpoint whose hold slack at the fast corner is under ECO_HOLD_MARGIN ps
# in either mode (ECO_HOLD_MARGIN_TILE at a tile's input pin), read from the first
# ECO_HOLD_LIMIT endpoints, and a repeater for the far loads of a net that fails its slew
# limit.
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_MARGIN_TILE = 15
export ECO_HOLD_LIMIT = 2000
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
