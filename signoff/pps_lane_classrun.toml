# ============================================================================
# pps_lane_classrun.toml : class-run lane sign-off configuration
# ============================================================================
include = "signoff/pps_lane.limits.toml"
design  = "build/classrun/src/designs/pps_lane.json"
name    = "pps_lane-$variant"

patience = 3

[vars]
variant = "classrun"
build   = "build/classrun/pps_lane"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pps_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pps_lane.sdc"]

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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = [
             "event_data[6]", "event_data[7]", "event_data[8]", "event_data[9]", "event_data[10]",
             "event_data[11]", "event_data[12]", "event_data[13]", "event_data[14]", "event_data[15]",
             "event_data[16]", "event_data[17]", "event_data[18]", "event_data[19]", "event_data[60]",
             "event_data[61]"
]
reason = "reserved bits 19:6 of the event word are 0 (bits 5:0 carry the run length in this revision, and bits 23:20 the packet-end markers ahead of an item at the lane port only), and the top fills the lane field (61:60) at its egress"

[[allow]]
what   = "unread_input"
names  = ["ctx_rsp_data[123]", "ctx_rsp_data[124]", "ctx_rsp_data[125]", "ctx_rsp_data[126]", "ctx_rsp_data[127]"]
reason = "context bits 127:123 are spare, ignored on a load"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/classrun/src/rtl/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- frozen
# The revision's lane keeps the base lane's outline, pins and their order.
[frozen]
start  = "build/pps_lane/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "both revisions share the lane's outline and pins, so the top and chip integration take either"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"
