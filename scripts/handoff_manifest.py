#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : hand-off file set, sign-off match and manifest
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field

LEVELS = ["pps_lane", "pps_ctx", "pps_slice"]
PARTITIONS = ["pps_lane", "pps_ctx"]
TOP = "pps_slice"
LIB_CORNERS = ["slow", "typical", "fast"]
SPEF_CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


@dataclass
class Entry:
    file: str
    level: str
    kind: str
    source: str = ""
    script: str = ""
    inputs: list = field(default_factory=list)
    # files of the same set that the writing script reads
    products: list = field(default_factory=list)
    # (sign-off run's level, input it records, file that must match it)
    records: list = field(default_factory=list)


# ---------------------------------------------------------------- hashes and names
_hashes = {}


def sha256(path):
    if path not in _hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        _hashes[path] = digest.hexdigest()
    return _hashes[path]


def shown(path, root):
    relative = os.path.relpath(path, root)
    return path if relative.startswith("..") else relative


def git(root, *command):
    result = subprocess.run(["git", "-C", root, *command], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(command)} failed in {root}: {result.stderr.strip()}")
    return result.stdout.strip()


def commit(root):
    return git(root, "rev-parse", "HEAD") + ("-dirty" if git(root, "status", "--porcelain") else "")


# ---------------------------------------------------------------- plan
def lib_name(level, mode, corner):
    return f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib"


def plan(args):
    def signoff(level, corner):
        return os.path.join(args.signoff, level, "parasitics", f"{corner}.spef")

    def layout(level, name):
        return os.path.join(args.layouts, level, name)

    entries = []
    for level in LEVELS:
        gds = Entry(f"{level}/{level}.gds", level, "gds", layout(level, "final.gds"))
        gds.records.append((level, f"{level}/final.gds", gds.source))
        if level in PARTITIONS:
            gds.records.append((TOP, f"{level}/final.gds", gds.source))
        entries.append(gds)

        # Sign-off reads the DEF, which the flow writes in the same step as
        # the netlist, so the DEF's record stands for the netlist.
        definition = layout(level, "final.def")
        entries.append(Entry(f"{level}/{level}.v", level, "netlist", layout(level, "final.v"),
                             inputs=[definition], records=[(level, f"{level}/final.def", definition)]))

        for corner in SPEF_CORNERS:
            entries.append(Entry(f"{level}/{level}_{corner}.spef", level, f"spef {corner}", signoff(level, corner)))

    # A partition's func views are the ones the top was built on. Its shift
    # views are written from the database and parasitics of the func views.
    for level in PARTITIONS:
        lef = os.path.join(args.views, f"{level}.lef")
        entries.append(Entry(f"{level}/{level}.lef", level, "lef", lef, records=[(TOP, f"views/{level}.lef", lef)]))
        for corner in LIB_CORNERS:
            lib = os.path.join(args.views, lib_name(level, "func", corner))
            entries.append(Entry(f"{level}/{lib_name(level, 'func', corner)}", level, f"liberty func {corner}", lib,
                                 records=[(TOP, f"views/{level}_{corner}.lib", lib)]))
        inputs = [layout(level, "route.odb"), layout(level, "final.spef"),
                  os.path.join(args.root, "constraints", f"{level}.sdc")]
        for corner in LIB_CORNERS:
            entries.append(Entry(f"{level}/{lib_name(level, 'shift', corner)}", level, f"liberty shift {corner}",
                                 script="write_views.tcl", inputs=inputs))

    for mode in MODES:
        for corner, spef in zip(LIB_CORNERS, SPEF_CORNERS):
            inputs = [layout(TOP, "final.odb"), signoff(TOP, spef)]
            products = []
            if mode == "func":
                inputs += [os.path.join(args.views, lib_name(level, mode, corner)) for level in PARTITIONS]
            else:
                products = [f"{level}/{lib_name(level, mode, corner)}" for level in PARTITIONS]
            if mode == "func" and corner == "slow":
                entries.append(Entry(f"{TOP}/{TOP}.lef", TOP, "lef", script="write_top_views.tcl", inputs=inputs))
            entries.append(Entry(f"{TOP}/{lib_name(TOP, mode, corner)}", TOP, f"liberty {mode} {corner}",
                                 script="write_top_views.tcl", inputs=inputs, products=products))

    for level in LEVELS:
        constraints = os.path.join(args.root, "constraints", f"{level}.sdc")
        inputs = [layout(level, "final.odb"), signoff(level, "SS"), constraints]
        if level == TOP:
            inputs += [os.path.join(args.views, f"{partition}_slow.lib") for partition in PARTITIONS]
        for mode in MODES:
            entries.append(Entry(f"{level}/{level}_{mode}.sdc", level, f"sdc {mode}", script="write_mode_sdc.tcl",
                                 inputs=inputs, records=[(level, f"constraints/{level}.sdc", constraints)]))
    return entries


def described(entry, root):
    if not entry.script:
        return shown(entry.source, root)
    text = f"written by flow/views/{entry.script} from " + " ".join(shown(path, root) for path in entry.inputs)
    if entry.products:
        text += " and this set's " + " ".join(entry.products)
    return text


# ---------------------------------------------------------------- sign-off records
def load_reports(args, problems):
    reports = {}
    for level in LEVELS:
        path = os.path.join(args.signoff, level, "report.json")
        if not os.path.isfile(path):
            problems.append(f"missing sign-off report {path} (run not ended or not started)")
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
            reports[level] = {"inputs": dict(report["inputs"]), "verdict": str(report["verdict"]),
                              "not_run": list(report.get("not_run", []))}
        except (OSError, ValueError, KeyError, TypeError) as error:
            problems.append(f"unreadable sign-off report {path}: {error}")
    return reports


def check_sources(entries, reports, root, problems):
    missing = {}
    for entry in entries:
        for path in ([entry.source] if entry.source else []) + entry.inputs:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.setdefault(path, []).append(entry.file)
    for path, files in missing.items():
        more = f" and {len(files) - 1} more" if len(files) > 1 else ""
        problems.append(f"missing input {path} (for {files[0]}{more})")

    for entry in entries:
        if entry.kind.startswith("spef") and entry.source not in missing:
            with open(entry.source, errors="replace") as handle:
                head = [next(handle, "") for _ in range(8)]
            design = next((line.split()[1].strip('"') for line in head if line.startswith("*DESIGN")), None)
            if design != entry.level:
                problems.append(f"{entry.source} holds design {design}, not {entry.level}")

        for level, key, path in entry.records:
            if level not in reports or path in missing:
                continue
            # A class-run report also records the base layout that its frozen
            # check reads, so the input is found by its resolved path.
            target = os.path.realpath(path)
            found = {value for name, value in reports[level]["inputs"].items()
                     if name.endswith(key) and os.path.realpath(os.path.join(root, name)) == target}
            if len(found) != 1:
                problems.append(f"sign-off report of {level} gives {len(found)} hashes for {shown(path, root)}")
            elif sha256(path) != found.pop():
                problems.append(f"{path} is not the file that sign-off of {level} read")


# ---------------------------------------------------------------- func view stamps
def stamp_hashes(path):
    # sha256sum lines only; the settings lines that follow them are skipped
    hashes = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"([0-9a-f]{64})  (.+)", line.rstrip("\n"))
            if match:
                hashes[os.path.realpath(match.group(2))] = match.group(1)
    return hashes


def check_stamps(args, entries, root, problems):
    # A shift view must describe the database, parasitics and constraints
    # that the func views of its level were written from. The stamp that
    # make views leaves beside them holds their hashes.
    for level in PARTITIONS:
        inputs = next(entry.inputs for entry in entries if entry.level == level and entry.kind.startswith("liberty shift"))
        stamp = os.path.join(args.views, f"{level}.inputs")
        if not os.path.isfile(stamp):
            problems.append(f"missing view stamp {stamp}, so the func views' sources are unknown")
            continue
        hashes = stamp_hashes(stamp)
        for path in inputs:
            recorded = hashes.get(os.path.realpath(path))
            if recorded is None:
                problems.append(f"{shown(stamp, root)} does not list {shown(path, root)}: "
                                f"the func views of {level} were written from other files")
            elif os.path.isfile(path) and sha256(path) != recorded:
                problems.append(f"{shown(path, root)} is not the file that the func views of {level} were written from")


def check(args):
    problems = []
    entries = plan(args)
    reports = load_reports(args, problems)
    check_sources(entries, reports, args.root, problems)
    check_stamps(args, entries, args.root, problems)
    return entries, reports, problems


def fail(problems, revision):
    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print(f"handoff {revision}: {problem}")
    print(f"handoff {revision}: {len(problems)} problem(s), nothing handed off")
    return 1


# ---------------------------------------------------------------- commands
def prepare(args):
    entries, _, problems = check(args)
    if problems:
        return fail(problems, args.revision)
    for level in LEVELS:
        os.makedirs(os.path.join(args.out, level), exist_ok=True)
    copied = [entry for entry in entries if not entry.script]
    for entry in copied:
        shutil.copyfile(entry.source, os.path.join(args.out, entry.file))
    print(f"handoff {args.revision}: {len(copied)} files copied, {len(entries) - len(copied)} to write")
    return 0


def manifest(args):
    entries, reports, problems = check(args)
    planned = {entry.file for entry in entries}
    present = set()
    for folder, _, names in os.walk(args.out):
        present.update(os.path.relpath(os.path.join(folder, name), args.out) for name in names)
    problems += [f"not written: {name}" for name in sorted(planned - present)]
    problems += [f"not in the plan: {name}" for name in sorted(present - planned)]
    for entry in entries:
        path = os.path.join(args.out, entry.file)
        if entry.file not in present:
            continue
        if os.path.getsize(path) == 0:
            problems.append(f"empty: {entry.file}")
        elif not entry.script and os.path.isfile(entry.source) and sha256(path) != sha256(entry.source):
            problems.append(f"{entry.file} differs from {entry.source}, which changed during the hand-off")
    try:
        revision = commit(args.root)
    except RuntimeError as error:
        problems.append(str(error))
    if problems:
        return fail(problems, args.revision)

    with open(os.path.join(args.out, "MANIFEST.csv"), "w", newline="") as handle:
        handle.write(f"# written by scripts/handoff_manifest.py, revision {args.revision}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "level", "kind", "source", "sha256", "signoff", "commit"])
        for entry in entries:
            report = reports[entry.level]
            verdict = report["verdict"] + (f" ({len(report['not_run'])} checks not run)" if report["not_run"] else "")
            writer.writerow([entry.file, entry.level, entry.kind, described(entry, args.root),
                             sha256(os.path.join(args.out, entry.file)), verdict, revision])
    for level in LEVELS:
        print(f"handoff {args.revision}: {level} sign-off {reports[level]['verdict']}")
    print(f"handoff {args.revision}: MANIFEST.csv lists {len(entries)} files at {revision}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hand-off file set of one revision")
    parser.add_argument("command", choices=["prepare", "manifest"])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--root", required=True, help="project root, for the commit and the constraints")
    parser.add_argument("--layouts", required=True, help="folder with the revision's LEVEL/final.* files")
    parser.add_argument("--views", required=True, help="partition views the top was built with")
    parser.add_argument("--signoff", required=True, help="folder of the revision's sign-off runs, one a level")
    parser.add_argument("--out", required=True, help="hand-off folder being written")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    return prepare(args) if args.command == "prepare" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
