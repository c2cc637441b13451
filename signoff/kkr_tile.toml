include = "signoff/kkr_tile.limits.toml"
design = "designs/kkr_tile.json"
patience = 4

[vars]
workload = "test=virus"

[files]
synth = "build/flow/tile/results/asap7/kkr_tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/asap7/kkr_tile/base/6_final.odb"
gds = "build/flow/tile/results/asap7/kkr_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/kkr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/kkr_tile.shift.sdc"]

# PORT BUDGETS, from the lane floorplan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "halo_*"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "log_*"
output_ns = [0.0, 0.300]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# POWER
[power]
workload = "$workload"
