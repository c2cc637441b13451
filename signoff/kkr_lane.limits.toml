kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8              # top share of 2.4% at virus power (3% at 1.25 times that power)

[routing]
top_layer = "M7"               # the top routes signals up to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

# CORE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# MANAGEMENT CLOCK
[[timing.clock]]
name = "mgmt_clk"
modes = ["func", "shift"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.027]

# SAMPLE INPUT, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.360]

# FIELD OUTPUT, east edge
[[timing.port]]
name = "fld_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# REGISTER PORT, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# THROUGHPUT AND LATENCY, from the testbench's streaming runs
[[goal]]
figure = "bench_min_samples_per_cycle"
min = 48

[[goal]]
figure = "bench_max_latency_cycles"
max = 28

# OUTLINE
# The 2:1 lane around eight 123.12 um tiles with channels of at most 12 um, fixed at RTL
# freeze: 669.6 by 334.8 um, PLL keep-out included.
[[goal]]
figure = "die_area_um2"
max = 224200
