# ============================================================================
# pps_ctx_classrun.toml : context partition, as built, under the class-run sources
# ============================================================================
include = "signoff/pps_ctx.limits.toml"
# The layout is the base revision's; the revision changes no context RTL
# but the shared package, and the top's levels check needs a run on the
# revision's sources and bench.
design  = "build/classrun/src/designs/pps_ctx.json"
name    = "pps_ctx-classrun"
patience = 3

[files]
synth = "build/pps_ctx/synth.v"
def   = "build/pps_ctx/final.def"
gds   = "build/pps_ctx/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pps_ctx.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pps_ctx.sdc"]

# ---------------------------------------------------------------- port budgets
# Every partition port is registered at its pin. The slice gives 65 % of the
# period to the wires and logic outside, in both modes.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ---------------------------------------------------------------- power
# Full load is the sustained window of the workload run; the idle window
# after it is measured by the project's own idle-power check.
[power]
workload = "test=workload,classrun"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["build/classrun/src/rtl/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"
