# vr_lane: the lane partition's limits, from the specification

kind = "block"
kit = "asap7"
cells = 52000                    # twice the lane's estimate of 26,000

[limits]
ir_drop_pct = 0.3                # the lane's share of the 2% per rail; the top keeps 1.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# clk: 1.0625 GHz in func, 250 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# outline, specification section 12: die 115.776 x 118.800 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 13755
