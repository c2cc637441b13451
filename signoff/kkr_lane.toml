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
