include = ["signoff/kkr_lane.limits.toml", "signoff/kkr_lane.sources.toml"]
design = "designs/kkr_lane.json"
patience = 8

[vars]
lane = "build/flow/lane/results/asap7/kkr_lane/base"
workload = "test=virus"

[files]
synth = "$lane/1_2_yosys.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.port_flag"]
reason = "the request flag and the acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_we", "u_regs.port_addr", "u_regs.port_wdata"]
reason = "the command words are loaded before the request flag rises and hold until the acknowledge returns low, and the core reads them only once the synchronized flag is high; a management reset can reload them at the second edge at which its synchronized form acts, which is safe only because, with core_clk at least four times as fast as mgmt_clk as the interface specification requires, the core's request and acknowledge of the cut request have fallen by then"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.reg_rdata"]
reason = "the read data holds from the acknowledge until the next request, and reg_rdata loads it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous management reset pin into its two-flop synchronizer"

# POWER
[power]
workload = "$workload"
