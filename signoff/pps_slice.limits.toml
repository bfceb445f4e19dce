# Hailstone-PPS slice top level: limits from the specification
kind = "block"
kit  = "asap7"
cells = 18000                  # ceiling: twice the top's own planned 9,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name      = "pl_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rs_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[goal]]
figure = "bench_bytes_per_cycle"
min    = 16.0

# Outline: the slice die from the partition outlines and channels of 12 um at most
[[goal]]
figure = "die_area_um2"
min    = 104591
max    = 106704
