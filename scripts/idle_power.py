#!/usr/bin/env python3
# ============================================================================
# idle_power.py : own power run of each level over the idle window
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

import netlist

LEVELS = ("pps_lane", "pps_ctx", "pps_slice")
SCOPES = {"pps_lane": "dut/u_lane0", "pps_ctx": "dut/u_ctx", "pps_slice": "dut"}
MACRO_LIBS = {"pps_lane": ["fakeregfile_128x64.lib"], "pps_ctx": ["fakeram_256x128.lib"], "pps_slice": []}
ANNOTATED_MIN = 0.95

misses = 0


def item(ok, text):
    global misses
    print(f"{'pass' if ok else 'MISS'}  {text}")
    if not ok:
        misses += 1


def finish():
    print(f"{'FAIL' if misses else 'PASS'}: {misses} missed")
    return 1 if misses else 0


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        return subprocess.run(shlex.split(command) if isinstance(command, str) else command,
                              stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=environment).returncode


def write_list(path, files):
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")


# ---------------------------------------------------------------- windows
def bench_windows(args, description):
    """Workload run on the RTL: the bench prints the window edges as
    FIGURE lines, and the netlists keep the RTL's cycles."""
    files = args.macro_models + [os.path.join(args.root, name) for name in description["files"]]
    files += [os.path.join(args.root, name) for name in description["bench"]["files"]]
    file_list = os.path.join(args.work, "rtl_files.f")
    write_list(file_list, files)
    log = os.path.join(args.work, "rtl_workload.log")
    command = args.rtl_sim.format(files=file_list, top=description["bench"]["top"]) + " " + args.plusargs
    status = run(command, log, args.timeout)
    text = open(log).read()
    figures = dict((name, float(value)) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    passed = status == 0 and "BENCH PASS" in text
    item(passed, f"{args.test} run on the RTL: exit status {status}, {'BENCH PASS' if passed else 'no BENCH PASS'} (log {log})")
    windows = {}
    for window in ("busy", "idle"):
        edges = (figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns"))
        item(None not in edges, f"{window} window from the bench: "
             + (f"{edges[0]:.3f} to {edges[1]:.3f} ns" if None not in edges else "not printed"))
        if None not in edges:
            windows[window] = edges
    return windows if passed else {}


# ---------------------------------------------------------------- activity
def netlist_activity(args, description, windows):
    stage = args.stage
    top = os.path.join(args.build, "pps_slice", f"{stage}.v")
    partitions = [os.path.join(args.build, level, f"{stage}.v") for level in ("pps_lane", "pps_ctx")]
    modules = {}
    for path in partitions + [top]:
        modules.update(netlist.read(path))
    masters = {inst.master for module in modules.values() for inst in module.instances.values()}
    masters = {master for master in masters if netlist.KIT_CELL.search(master)}
    cells, model_files = netlist.read_cell_models(args.cell_models)
    wrappers = os.path.join(args.work, "threshold_cells.v")
    missing = netlist.write_threshold_wrappers(masters, cells, wrappers)
    if missing:
        raise netlist.NetlistError(f"no cell model for {', '.join(sorted(missing)[:5])}")

    # The netlists carry their own clock gates, so the bench's gate model stays out.
    package = [os.path.join(args.root, name) for name in description["files"] if name.endswith("_pkg.sv")]
    bench = [os.path.join(args.root, name) for name in description["bench"]["files"] if "/models/" not in name]
    files = model_files + [wrappers] + args.macro_models + partitions + [top] + package + bench + [args.wrapper]
    file_list = os.path.join(args.work, "netlist_files.f")
    write_list(file_list, files)

    dumps = {}
    for window, (start, end) in windows.items():
        vcd = os.path.join(args.work, f"{window}.vcd")
        log = os.path.join(args.work, f"netlist_{window}.log")
        command = (args.gate_sim.format(files=file_list, top="power_window") + " " + args.plusargs
                   + f" +window_from_ns={start:.3f} +window_to_ns={end:.3f} +window_vcd={vcd}")
        if os.path.exists(vcd):
            os.remove(vcd)
        status = run(command, log, args.timeout)
        text = open(log).read()
        passed = status == 0 and "BENCH PASS" in text and "WINDOW" in text and os.path.isfile(vcd)
        item(passed, f"workload on the {stage} netlists, {window} window {start:.3f} to {end:.3f} ns dumped "
             f"(exit status {status}, log {log})")
        if passed:
            dumps[window] = vcd
    return dumps


# ---------------------------------------------------------------- power
def level_power(args, level, window, vcd):
    out = os.path.join(args.work, level, f"{window}_power.json")
    log = os.path.join(args.work, level, f"{window}_power.log")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    if args.signoff == "none":
        spef = "none"
    else:
        spef = os.path.join(args.signoff, level, "parasitics", f"{args.corner}.spef")
        if not os.path.isfile(spef):
            item(False, f"{level} {window}: not available: {spef}")
            return None
    if level == "pps_slice":
        libs = [os.path.join(args.views, f"{name}_typical.lib") for name in ("pps_lane", "pps_ctx")]
    else:
        libs = [os.path.join(args.platform, "lib", "NLDM", name) for name in MACRO_LIBS[level]]
    absent = [path for path in libs if not os.path.isfile(path)]
    if absent:
        item(False, f"{level} {window}: not available: {absent[0]}")
        return None
    environment = dict(os.environ, POWER_LEVEL=level, PLATFORM_DIR=args.platform, POWER_OUT=out,
                       POWER_MACRO_LIBS=" ".join(libs), POWER_SPEF=spef, POWER_VCD=vcd,
                       POWER_NETLIST=os.path.join(args.build, level, f"{args.stage}.v"),
                       POWER_SDC=os.path.join(args.root, "constraints", f"{level}.sdc"),
                       POWER_SCOPE=f"power_window/bench/{SCOPES[level]}")
    if os.path.exists(out):
        os.remove(out)
    status = run(shlex.split(args.timer) + [os.path.abspath(args.script)], log, args.timeout, environment)
    text = open(log).read()
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    try:
        figures = json.load(open(out))
    except (OSError, ValueError):
        figures = {}
    if status != 0 or "power_mw" not in figures or annotated is None:
        item(False, f"{level} {window}: no power figures (exit status {status}, log {log})")
        return None
    share = int(annotated.group(1)) / max(figures["pins"], 1)
    item(share >= ANNOTATED_MIN, f"{level} {window}: {annotated.group(1)} activities annotated, ports included, "
         f"for {figures['pins']} cell pins")
    figures.update(stage=args.stage, parasitics=spef, window=window, scope=SCOPES[level])
    with open(out, "w") as handle:
        json.dump(figures, handle, indent=1)
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"info  {level} {window}: {cells:.4f} mW standard cells, {figures['macro_power_mw']:.4f} mW macros")
    return cells


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Simulates the workload on the netlists and reports each level's power "
                                                 "over the bench's idle window.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, or 'none' for no parasitics")
    parser.add_argument("--corner", default="typical", help="parasitics corner of the power analysis")
    parser.add_argument("--views", required=True, help="folder of the partitions' timing views")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--wrapper", required=True, help="bench wrapper that dumps a window")
    parser.add_argument("--script", required=True, help="power script for one level and window")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-sim", required=True)
    parser.add_argument("--gate-sim", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--busy-sample-ns", type=float, default=1000.0,
                        help="length of a sample from the middle of the busy window, 0 for none")
    parser.add_argument("--test", default="workload", help="the bench run that prints the windows")
    parser.add_argument("--plusargs", dest="extra_plusargs", default="",
                        help="further plusargs of that run, such as a revision's switch")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as handle:
        description = json.load(handle)
    period = description["clocks"][0]["period_ns"]
    args.plusargs = f"+test={args.test} +period_ns={period} {args.extra_plusargs}".rstrip()
    print(f"idle power on {args.stage} netlists, "
          f"{'no parasitics' if args.signoff == 'none' else 'parasitics from ' + args.signoff}")

    windows = bench_windows(args, description)
    if "idle" not in windows:
        return finish()
    runs = {"idle": windows["idle"]}
    if args.busy_sample_ns > 0 and "busy" in windows:
        middle = sum(windows["busy"]) / 2
        runs["busy"] = (middle - args.busy_sample_ns / 2, middle + args.busy_sample_ns / 2)
    try:
        dumps = netlist_activity(args, description, runs)
    except (OSError, netlist.NetlistError) as error:
        item(False, f"not available: {error}")
        return finish()

    totals = {}
    for window, vcd in dumps.items():
        powers = [level_power(args, level, window, vcd) for level in LEVELS]
        if None not in powers:
            totals[window] = 4 * powers[0] + powers[1] + powers[2]
    if "idle" in totals:
        print(f"info  slice idle: {totals['idle']:.4f} mW standard cells (four lanes as lane 0)")
    if "idle" in totals and "busy" in totals:
        print(f"info  slice busy sample: {totals['busy']:.4f} mW standard cells, idle is "
              f"{100 * totals['idle'] / totals['busy']:.1f} % of it (own estimate, not the target's full load)")
    if args.signoff == "none":
        item(False, f"stage {args.stage} without parasitics is an estimate, never a sign-off result")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
