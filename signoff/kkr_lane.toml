include = "signoff/kkr_lane.limits.toml"
design = "designs/kkr_lane.json"
patience = 8

[files]
synth = "build/flow/lane/results/asap7/kkr_lane/base/1_2_yosys.v"
odb = "build/flow/lane/results/asap7/kkr_lane/base/6_final.odb"
gds = "build/flow/lane/results/asap7/kkr_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/kkr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/kkr_lane.shift.sdc"]

# PORT BUDGETS
# Neighbouring blocks drive every pin with a BUFx4 and load each output with about 5 fF.
# The sample, field and register ports have budgets of their own.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# HARDENED TILE
[[macro]]
name = "kkr_tile"
lef = "build/flow/tile/views/kkr_tile.lef"
gds = "build/flow/tile/results/asap7/kkr_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/views/kkr_tile_slow.lib", fast = "build/flow/tile/views/kkr_tile_fast.lib", typical = "build/flow/tile/views/kkr_tile_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# POWER
[power]
workload = "test=virus"
