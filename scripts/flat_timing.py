#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold of the slice, per mode and corner
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LEVELS = ("pps_lane", "pps_ctx", "pps_slice")

misses = 0


def item(ok, text):
    global misses
    print(f"{'pass' if ok else 'MISS'}  {text}")
    if not ok:
        misses += 1


def main():
    parser = argparse.ArgumentParser(description="Times the slice flat, with each partition's netlist and parasitics.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--parasitics", required=True,
                        help="folder with LEVEL/parasitics/CORNER.spef (sign-off's output), or 'none'")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--estimate", action="store_true", help="placed netlists: reported, never signed off")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script, without the script")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--spef-corners", default="slow=slow,fast=fast",
                        help="file name of each corner's parasitics, as CORNER=NAME pairs")
    args = parser.parse_args()

    estimate = args.estimate
    spef_names = dict(pair.split("=", 1) for pair in args.spef_corners.split(","))
    os.makedirs(args.work, exist_ok=True)
    print(f"flat timing of pps_slice on {args.stage} netlists, {args.clocks} clocks, "
          f"{'no parasitics' if args.parasitics == 'none' else 'parasitics from ' + args.parasitics}")
    missing = [path for path in (os.path.join(args.build, level, f"{args.stage}.v") for level in LEVELS)
               if not os.path.isfile(path)]
    for path in missing:
        item(False, f"not available: {path}")
    if missing:
        print(f"FAIL: {misses} missed")
        return 1

    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            report = os.path.join(args.work, f"{name}.txt")
            log = os.path.join(args.work, f"{name}.log")
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SPEF_CORNER=spef_names[corner], FLAT_STAGE=args.stage,
                               FLAT_BUILD=os.path.abspath(args.build), PLATFORM_DIR=args.platform,
                               FLAT_REPORT=report, FLAT_SDC=os.path.abspath(args.sdc),
                               FLAT_CLOCKS=args.clocks,
                               FLAT_PARASITICS=args.parasitics if args.parasitics == "none"
                               else os.path.abspath(args.parasitics))
            if os.path.exists(report):
                os.remove(report)
            try:
                with open(log, "w") as handle:
                    status = subprocess.run(shlex.split(args.timer) + [os.path.abspath(args.script)],
                                            stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                            timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                item(False, f"{mode} {corner}: timer stopped after {args.timeout} s")
                continue
            text = open(report).read() if os.path.isfile(report) else ""
            for line in re.findall(r"^MISS .*$", text, re.M):
                item(False, f"{mode} {corner}: {line[6:]}")
            for line in re.findall(r"^info .*$", text, re.M):
                print(f"info  {mode} {corner}: {line[6:]}")
            result = re.search(r"^RESULT mode \S+ corner \S+ stage \S+ setup (\S+) hold (\S+) "
                               r"setup_tns (\S+) hold_tns (\S+) clocks (\S+)$", text, re.M)
            if status != 0 or result is None:
                item(False, f"{mode} {corner}: no result (exit status {status}, log {log})")
                continue
            setup, hold, setup_tns, hold_tns = (float(value) for value in result.groups()[:4])
            item(setup >= 0.0, f"setup {mode} {corner}: worst {setup:+.1f} ps, total {setup_tns:.1f} ps")
            if args.clocks == "ideal":
                print(f"info  hold {mode} {corner}: worst {hold:+.1f} ps, total {hold_tns:.1f} ps "
                      f"(ideal clocks before the tree and hold repair, not judged)")
            else:
                item(hold >= 0.0, f"hold {mode} {corner}: worst {hold:+.1f} ps, total {hold_tns:.1f} ps")

    if estimate:
        item(False, f"stage {args.stage} is an estimate, never a sign-off result")
    print(f"{'FAIL' if misses else 'PASS'}: {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
