# Hailstone-PPS context partition: limits from the specification
kind = "block"
kit  = "asap7"
cells = 37000                  # ceiling: twice the planned 18,500

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.5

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

# Outline: the context partition at 46% utilization, the same for both revisions
[[goal]]
figure = "die_area_um2"
min    = 33273
max    = 33946
