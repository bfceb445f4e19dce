#!/usr/bin/env python3
# ============================================================================
# register_classes.py : class-run lane's added registers by function
# ============================================================================

import argparse
import collections
import csv
import re
import sys

import netlist

# ---------------------------------------------------------------- functions
# Each register bit of the difference goes to the first pattern that
# matches its RTL name, with the register suffix and bit index kept. The
# order matters where two patterns overlap (follow rows before columns,
# lengths before the other boundary fields).
STATE_HIGH = r"3[2-5]"
CLASSES = (
    ("CLASS registers", "class ranges (enable, high, low)",
     r"u_scan\.u_tables\.class_range_q\["),
    ("CLASS registers", "class run lengths (minimum, maximum)",
     r"u_scan\.u_tables\.class_length_q\["),
    ("tables, states 32 to 35", "FOLLOW rows of states 32 to 35",
     rf"u_scan\.u_tables\.follow_q\[{STATE_HIGH}\]\["),
    ("tables, states 32 to 35", "FOLLOW_HI columns 32 to 35 of states 0 to 31",
     rf"u_scan\.u_tables\.follow_q\[\d+\]\[{STATE_HIGH}\]$"),
    ("tables, states 32 to 35", "STATE entries (token, start, report)",
     rf"u_scan\.u_tables\.state_(token|start|report)_q\[{STATE_HIGH}\]"),
    ("grammar state 32 to 36", "state register and its copy",
     rf"u_scan\.u_grammar\.state(_copy)?_q\[{STATE_HIGH}\]$"),
    ("grammar state 32 to 36", "end-context state copies (grammar, event)",
     rf"u_scan\.u_(grammar|event)\.end_state_q\[{STATE_HIGH}\]$"),
    ("grammar state 32 to 36", "load path state copies",
     r"u_scan\.load_state_q\[(9[6-9]|10[0-7])\]$"),
    ("grammar state 32 to 36", "per-pick enter and next vectors",
     r"u_scan\.u_grammar\.(enter|result_next)_q\[(6[4-9]|7[01])\]$"),
    ("grammar state 32 to 36", "event state field, 6 bits a pick",
     r"u_scan\.u_event\.event_state_q\[1[01]\]$"),
    ("grammar state 32 to 36", "state load enable stage",
     r"u_scan\.u_grammar\.state_enable_q$"),
    ("context word", "state bits 32 to 35 (response register, beat context)",
     r"u_(input\.ctx_rsp_data_q|context\.beat_context)\[3[2-5]\]$"),
    ("context word", "run counters, bits 99 to 122 (response register, beat context)",
     r"u_(input\.ctx_rsp_data_q|context\.beat_context)\[(99|1[01]\d|12[0-2])\]$"),
    ("run counters", "select stage counters",
     r"u_scan\.u_select\.runs_q\["),
    ("run counters", "load path copies, two stages",
     r"u_scan\.load_runs_q\["),
    ("run counters", "end-context copies, two stages",
     r"u_scan\.end_runs_q\["),
    ("run counters", "end-context copy in the event stage",
     r"u_scan\.u_event\.end_runs_q\["),
    ("run selection", "longest run per end position (length, class, taken)",
     r"u_scan\.u_select\.run_(length|class|taken)_q\["),
    ("class match", "class match flags of the window and compare stages",
     r"u_scan\.(u_window\.class_q|match_class_q)\["),
    ("length fields", "boundary lengths (window, round, stages, event)",
     r"u_scan\.(u_window\.boundary_length_q|round_length|stage_boundary_length_q"
     r"|u_event\.boundary(_held)?_length_q)\["),
    ("length fields", "event lengths (grammar, event, events queue)",
     r"u_(scan\.u_grammar\.(apply|result)_length_q|scan\.u_event\.event_length_q|events\.event_length)\["),
    ("boundary events", "boundary valid, class, state and carry",
     r"u_scan\.(u_window\.boundary_(valid|class)_q|round_(valid|class)"
     r"|stage_boundary_(q|class_q|state_q)|stage_carry_q"
     r"|u_event\.boundary(_held)?(_q|_valid_q|_class_q|_state_q)"
     r"|u_grammar\.(apply|result)_boundary_q)(\[|$)"),
    ("boundary events", "boundary item in the events queue",
     r"u_events\.unpack_(boundary|left\[3\])$"),
    ("next byte", "next byte of the beat and its wrap hold",
     r"u_read\.(next_in_word\[|next_wraps$)"),
)

REMOVED = (
    ("event offset", "offset narrowed to 15 bits", r"u_scan\.u_event\.event_offset_q\["),
    ("events queue", "unpacked word narrowed to bits 59:3", r"u_events\.unpack_word\["),
)


def registers(path):
    names = set()
    for module in netlist.read(path).values():
        for instance in module.instances.values():
            if netlist.FLOP.match(instance.master) or instance.master.startswith("DFF"):
                names.add(re.sub(r"\$_\w+$", "", instance.name))
    if not names:
        raise SystemExit(f"{path}: no register found")
    return names


def classify(names, table, kind):
    rows = collections.OrderedDict(((group, function), []) for group, function, _ in table)
    unclassified = []
    for name in sorted(names):
        for group, function, pattern in table:
            if re.match(pattern, name):
                rows[(group, function)].append(name)
                break
        else:
            unclassified.append(name)
    if unclassified:
        for name in unclassified:
            print(f"unclassified {kind} register: {name}", file=sys.stderr)
        raise SystemExit(f"{len(unclassified)} {kind} registers unclassified")
    return rows


def prefix(name, depth):
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base lane netlist")
    parser.add_argument("classrun", help="class-run lane netlist")
    parser.add_argument("--csv", help="table of added registers")
    parser.add_argument("--modules", help="table of registers by instance prefix")
    args = parser.parse_args()

    base = registers(args.base)
    classrun = registers(args.classrun)
    added = classify(classrun - base, CLASSES, "added")
    removed = classify(base - classrun, REMOVED, "removed")

    lines = [("group", "function", "registers", "pattern")]
    for (group, function), names in added.items():
        pattern = next(p for g, f, p in CLASSES if (g, f) == (group, function))
        lines.append((group, function, len(names), pattern))
    for (group, function), names in removed.items():
        pattern = next(p for g, f, p in REMOVED if (g, f) == (group, function))
        lines.append((group, function, -len(names), pattern))
    net = len(classrun) - len(base)
    lines.append(("net", "", net, ""))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            csv.writer(handle).writerows(lines)

    width = max(len(str(line[1])) for line in lines)
    groups = collections.OrderedDict()
    for group, function, count, _ in lines[1:-1]:
        groups[group] = groups.get(group, 0) + count
        print(f"{group:26s} {function:{width}s} {count:5d}")
    print()
    for group, count in groups.items():
        print(f"{group:26s} {count:5d}")
    print(f"{'registers':26s} base {len(base)}, class-run {len(classrun)}, net {net:+d}")

    if args.modules:
        with open(args.modules, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("instance", "base", "classrun", "added"))
            for depth in (1, 2):
                count_base = collections.Counter(prefix(name, depth) for name in base)
                count_classrun = collections.Counter(prefix(name, depth) for name in classrun)
                for key in sorted(set(count_base) | set(count_classrun)):
                    if depth == 2 and "." not in key:
                        continue
                    writer.writerow((key, count_base[key], count_classrun[key],
                                     count_classrun[key] - count_base[key]))


if __name__ == "__main__":
    main()
