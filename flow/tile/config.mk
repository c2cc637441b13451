# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = kkr_tile
export DESIGN_NICKNAME = kkr_tile

# SYNTHESIS
export VERILOG_FILES = $(KKR_RTL_FILES)
export SDC_FILE = flow/sdc/kkr_tile.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_KEEP_MODULES = kkr_log kkr_hilbert kkr_phasor kkr_carrier
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
# ABC maps against the logic's share of the period, not the whole of it: 888.8 ps less
# 27 uncertainty, about 90 clock-to-output and 25 setup of a scan flop, 5% derate and
# about 15% for wires and buffers at placement.
export ABC_CLOCK_PERIOD_IN_PS = 620

# FLOORPLAN
# The side follows from the synthesized area, grown for scan, clock tree and repair, at
# 58% utilization of the routed tile. The plan's first guess of 1.3 left the first
# routed tile at 50.1% (8,416 um2 of cells and taps from 7,398 synthesized), so the
# growth is the measured 1.14.
export TILE_UTILIZATION = 58
export TILE_AREA_GROWTH = 1.14
export TILE_CORE_MARGIN = 1.08
export TILE_GRID = 2.16
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = flow/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export PDN_TCL = flow/scripts/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = core_clk 8
export SCAN_FIRST_CHAIN = 0
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREE
# Repair moves to POST_CTS_TCL, after the SDC is read again against the built tree.
export PRE_CTS_TCL = flow/scripts/cts_wire.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/tile_cts.tcl
# Gated branches and leaves are delayed towards the latest register (tile_cts.tcl): at
# the tree of the tile trial on tile-3's placement the registers' spread at SS fell from
# 39.9 to 24.2 ps with 260 BUFx2, and hold repair then needed 2,622 buffers instead of
# 2,997.
export CLOCK_LEAF_TOLERANCE = 10
export CLOCK_DELAY_STEP = 25
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_LEAF_ROUNDS = 8
# Clock cells go onto the nearest M5 strap pair with room in their row, or the next one
# (clock_on_straps.tcl). On tile-7's tree 987 of 989 moved, 1.7 um each on average.
export CLOCK_STRAP_REACH = 8.1
export KKR_FLOW_SDC = flow/sdc/kkr_tile.flow.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# At 10 ps, six port inputs (halo_next) still missed hold by up to 6.6 ps at sign-off,
# since the routed clock arrives later than the tree's estimate, and hold inside a block
# reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 0
