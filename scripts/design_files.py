#!/usr/bin/env python3
# ============================================================================
# design_files.py : writes designs/*.json from the files under rtl/
# ============================================================================
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(pattern):
    return sorted(str(path.relative_to(root)) for path in root.glob(pattern))


# ---------------------------------------------------------------- file groups
package = ["rtl/pps_pkg.sv"]
gate    = ["rtl/pps_clock_gate.sv"]
lane    = ["rtl/pps_sram_2p.sv"] + [name for name in sources("rtl/pps_lane_*.sv")] + ["rtl/pps_lane.sv"]
context = ["rtl/pps_sram_1p.sv"] + sources("rtl/pps_ctx_*.sv") + ["rtl/pps_ctx.sv"]
top     = ["rtl/pps_sync.sv"] + sources("rtl/pps_top_*.sv") + ["rtl/pps_slice.sv"]
bench   = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/pps_ref_pkg.sv", "tb/pps_tb.sv"]
lane_model    = ["rtl/models/fakeregfile_128x64.sv"]
context_model = ["rtl/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------- bench runs
# Sign-off takes at most twelve runs, so one entry may name several runs,
# which the bench takes in turn with a core reset between them. power_up
# makes the power-up itself only as the first run of its entry.
runs = [
    "+test=workload",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=registers",
    "+test=core_reset",
    "+test=reg_reset",
    "+test=flow_reuse,egress_edges",
    "+test=lane_move,shared_burst",
    "+test=swap,flow_affinity",
    "+test=power_up,five_flows,long_packets,ctx_sweep",
    "+test=dense",
    "+test=stale_copy,save_overtake,event_burst,event_burst_flows,answered_reset,disable_mid_packet",
]

core_clock = {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}
reg_clock  = {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}


def design(level, files, clocks, bench_files, instance, macros, reset_sync, more_resets=None):
    description = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": reset_sync},
    }
    if more_resets:
        description["more_resets"] = more_resets
    test = {"top": "pps_tb", "files": bench_files, "inc": [], "data": [], "seconds": 40, "plusargs": runs}
    if instance:
        test["instance"] = instance
    description.update({
        "bench": test,
        "spec": "doc/spec.rst",
        "model": "tb/pps_ref_pkg.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    })
    path = root / "designs" / f"{level}.json"
    path.write_text(json.dumps(description, indent=2) + "\n")


# ---------------------------------------------------------------- levels
# A partition's bench holds the rest of the design, so the same testbench
# checks each partition where it stands in the slice.
design("pps_lane", package + gate + lane, [core_clock],
       context + top + context_model + bench, "dut.u_lane0", ["fakeregfile_128x64"], True)
design("pps_ctx", gate + context, [core_clock],
       package + lane + top + lane_model + bench, "dut.u_ctx", ["fakeram_256x128"], True)
design("pps_slice", package + gate + lane + context + top, [core_clock, reg_clock],
       bench, None, ["fakeregfile_128x64", "fakeram_256x128", "pps_lane", "pps_ctx"], False,
       [{"port": "reg_rst_n", "active": "low", "sync": False}])
