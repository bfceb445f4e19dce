# Hailstone-PPS lane partition: limits from the specification
kind = "block"
kit  = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline: the lane at 43% utilization, near 1.3:1, the same for both revisions
[[goal]]
figure = "die_area_um2"
min    = 12948
max    = 13209
