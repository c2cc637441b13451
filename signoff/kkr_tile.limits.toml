kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one tile

[limits]
ir_drop_pct = 0.6              # tile share of 2.4% at virus power (3% at 1.25 times that power)

[routing]
top_layer = "M6"               # tiles route on M1 to M6
top_supply_layer = "M6"        # M7 to M9 belong to the top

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

# OUTLINE
# The tile's outline at 58% utilization of its cells, fixed at RTL freeze: 123.12 um square.
[[goal]]
figure = "die_area_um2"
max = 15200
