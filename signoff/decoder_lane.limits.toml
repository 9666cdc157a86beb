kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline fixed at RTL freeze: the side that the lane's cells fill to 62%
# after the clock tree and repair (588.96 x 593.46 um)
[[goal]]
figure = "die_area_um2"
max = 349600

# Utilization after the clock tree and repair: the requirements' 62% in the
# lane, counted as a miss above 62.5% as the README states the target
[[goal]]
figure = "utilisation_pct"
max = 62.5
