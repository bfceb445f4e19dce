# ============================================================================
# pps_slice_classrun.toml : class-run slice top sign-off configuration
# ============================================================================
include  = ["signoff/pps_slice.limits.toml", "signoff/pps_slice_power.toml"]
design   = "build/classrun/src/designs/pps_slice.json"
name     = "pps_slice-$variant"
patience = 4

[vars]
variant = "classrun"
build   = "build/classrun/pps_slice"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pps_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pps_slice.sdc"]

# ---------------------------------------------------------------- port budgets
# Scan and test ports in mode func, half a period outside. In mode shift
# every port keeps at least the smallest functional budget.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- power
# Full load is the sustained window of the workload run; the idle window
# after it is measured by the project's own idle-power check.
[power]
workload = "test=workload,classrun"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/classrun/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["build/classrun/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "pps_lane"
lef    = "build/classrun/views/pps_lane.lef"
gds    = "build/classrun/pps_lane/final.gds"
lib    = { slow = "build/classrun/views/pps_lane_slow.lib", typical = "build/classrun/views/pps_lane_typical.lib", fast = "build/classrun/views/pps_lane_fast.lib" }
report = "build/signoff/classrun/pps_lane/report.json"

[[macro]]
name = "pps_ctx"
lef    = "build/classrun/views/pps_ctx.lef"
gds    = "build/pps_ctx/final.gds"
lib    = { slow = "build/classrun/views/pps_ctx_slow.lib", typical = "build/classrun/views/pps_ctx_typical.lib", fast = "build/classrun/views/pps_ctx_fast.lib" }
report = "build/signoff/classrun/pps_ctx/report.json"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hold_write", "u_regport.hold_address", "u_regport.hold_wdata"]
reason = "access held in the front end while its request level is high; the core takes it only on the synchronized request, and across a register-port reset only while the reg_clk period is at least twice the clk period (Specification, Section 4.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request"]
reason = "register-port request level; a register-port reset keeps its outcome only while the reg_clk period is at least twice the clk period (Specification, Section 4.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge"]
reason = "register-port acknowledge level; a register-port reset keeps its outcome only while the reg_clk period is at least twice the clk period (Specification, Section 4.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.result_data", "u_regs.result_error"]
reason = "result held in the core while its acknowledge level is high; the front end takes it only on the synchronized acknowledge, and across a register-port reset only while the reg_clk period is at least twice the clk period (Specification, Section 4.2)"

[[crossing]]
scheme = "static"
from   = [
          "u_lane*.event_data[6]", "u_lane*.event_data[7]", "u_lane*.event_data[8]", "u_lane*.event_data[9]",
          "u_lane*.event_data[10]", "u_lane*.event_data[11]", "u_lane*.event_data[12]", "u_lane*.event_data[13]",
          "u_lane*.event_data[14]", "u_lane*.event_data[15]", "u_lane*.event_data[16]", "u_lane*.event_data[17]",
          "u_lane*.event_data[18]", "u_lane*.event_data[19]"
]
to     = ["u_egress.g_skid*"]
reason = "reserved event bits 6 to 19, tied constant in the lane (listed as constant outputs in its configuration), so the lane's timing view gives them no clock; bits 0 to 5 (the run length in this revision) and 20 and up are named by no entry"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_sync_reg.*"]
reason = "register-port reset level, which holds off core accesses until the port's request is defined; it keeps the held access words out of the core only while the reg_clk period is at least twice the clk period (Specification, Section 4.2)"

# ---------------------------------------------------------------- frozen
# The revision's top keeps the base top's die, pins and their order.
[frozen]
start  = "build/pps_slice/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "both revisions share the die and its pins, so chip integration takes either"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"
