#!/usr/bin/env python3
# ============================================================================
# place_increment.py : cell area added between floorplan and placement
# ============================================================================

import argparse
import collections
import csv
import re
import sys

from check_floorplan import Design, read_lefs

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REGISTER = re.compile(r"^(SDF|DFF|ICG)")


def area(masters, master):
    if master not in masters:
        raise SystemExit(f"no LEF for {master}")
    cell = masters[master]
    return cell.width * cell.height


def footprint(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def added_kind(name, master, stage):
    # Port buffers are named after the port they serve, hold buffers after
    # the repair that made them, and the repair's rebuilt logic is remap.
    leaf = name.split("/")[-1]
    if leaf.startswith(("input", "output")) and stage == "place_gp":
        return "port buffers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith("remap"):
        return "rebuilt logic"
    if not (BUFFER.match(master) or INVERTER.match(master)):
        return "other added cells"
    return {"place_gp": "design repair in global placement",
            "place_resized": "design repair (slew, cap, fanout)",
            "place_dp": "detailed placement",
            "place": "timing repair buffers"}[stage]


def changes(before, after, masters, stage):
    rows = collections.defaultdict(lambda: [0, 0.0])
    added = []
    for name, (master, _) in after.components.items():
        if master.startswith(PHYSICAL):
            continue
        old = before.components.get(name)
        if old is None:
            kind = added_kind(name, master, stage)
            added.append((name, kind))
        elif old[0] != master:
            delta = area(masters, master) - area(masters, old[0])
            if footprint(old[0]) == footprint(master) and abs(delta) < 1e-6:
                kind = "threshold swaps"
            else:
                kind = "resized up" if delta > 0 else "resized down"
            rows[kind][0] += 1
            rows[kind][1] += delta
            continue
        else:
            continue
        rows[kind][0] += 1
        rows[kind][1] += area(masters, master)
    for name, (master, _) in before.components.items():
        if master.startswith(PHYSICAL) or name in after.components:
            continue
        kind = "removed buffers" if BUFFER.match(master) or INVERTER.match(master) else "removed logic"
        rows[kind][0] -= 1
        rows[kind][1] -= area(masters, master)
    return rows, added


def total_area(design, masters):
    return sum(area(masters, master) for master, _ in design.components.values())


# ---------------------------------------------------------------- nets behind added buffers
def driver(design, masters, net):
    for inst, pin in design.nets.get(net, ()):
        if inst == "PIN":
            port = design.pins.get(pin)
            return ("port", pin)
        master = masters[design.components[inst][0]]
        if master.pins.get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def input_net(design, masters, inst):
    master = masters[design.components[inst][0]]
    for pin, data in master.pins.items():
        if data["direction"] == "INPUT" and data["use"] == "SIGNAL":
            net = design.terms.get((inst, pin))
            if net is not None:
                return net
    return None


def root_of(design, masters, inst, inserted):
    seen = set()
    while inst in inserted and inst not in seen:
        seen.add(inst)
        net = input_net(design, masters, inst)
        source = driver(design, masters, net) if net else None
        if source is None:
            return ("undriven", inst)
        if source[0] == "port" or source[0] not in inserted:
            return source
        inst = source[0]
    return ("loop", inst)


def register_base(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", name))


def register_loads(design, masters, net, levels=3):
    # Registers within a few gates behind a net, the most common name first.
    loads = collections.Counter()
    frontier = [net]
    seen = set(frontier)
    for _ in range(levels):
        following = []
        for current in frontier:
            for load, pin in design.nets.get(current, ()):
                if load == "PIN" or load not in design.components:
                    continue
                master = design.components[load][0]
                if REGISTER.match(master):
                    loads[register_base(load)] += 1
                    continue
                for out_pin, data in masters[master].pins.items():
                    out = design.terms.get((load, out_pin))
                    if data["direction"] == "OUTPUT" and out and out not in seen:
                        seen.add(out)
                        following.append(out)
        if loads:
            break
        frontier = following
    return loads


def describe(source, floorplan, final, masters):
    inst, pin = source
    if inst == "port":
        return f"port {pin}", f"port {pin}"
    design = floorplan if inst in floorplan.components else final
    master = design.components[inst][0]
    if REGISTER.match(master):
        return register_base(inst), inst
    net = design.terms.get((inst, pin))
    loads = register_loads(design, masters, net)
    label = loads.most_common(1)[0][0] if loads else "logic with no register within three gates"
    return f"gate to {label}", f"{net} ({footprint(master)} {inst})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True,
                        help="floorplan DEF, then each placement stage's DEF in order")
    parser.add_argument("--names", nargs="+", required=True, help="a short name for each stage")
    parser.add_argument("--csv", help="table of changes by kind")
    parser.add_argument("--nets", help="table of nets behind the added buffers")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    if len(args.names) != len(args.stages):
        raise SystemExit("one name is needed for each stage")

    masters, _ = read_lefs(args.lef)
    designs = [Design(path) for path in args.stages]
    for path, design in zip(args.stages, designs):
        if not design.components:
            raise SystemExit(f"{path}: no component found")

    # ---------------------------------------------------------------- changes per stage
    table = [("stage", "kind", "cells", "area")]
    inserted = {}
    for index in range(1, len(designs)):
        rows, added = changes(designs[index - 1], designs[index], masters, args.names[index])
        for name, kind in added:
            inserted[name] = kind
        for kind in sorted(rows):
            table.append((args.names[index], kind, rows[kind][0], round(rows[kind][1], 3)))
    first = total_area(designs[0], masters)
    last = total_area(designs[-1], masters)
    listed = sum(row[3] for row in table[1:])
    if abs(first + listed - last) > 0.01:
        raise SystemExit(f"changes add up to {listed:.3f} um2, the designs differ by {last - first:.3f} um2")
    table.append(("all", "net change", "", round(last - first, 3)))

    # From the floorplan to the last stage, cells that a later stage took
    # out again are not counted.
    final = designs[-1]
    floorplan = designs[0]
    net_rows = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in inserted.items():
        if name in final.components:
            net_rows[kind][0] += 1
            net_rows[kind][1] += area(masters, final.components[name][0])
    rows, _ = changes(floorplan, final, masters, "place")
    for kind, (count, value) in rows.items():
        if kind.startswith(("resized", "threshold", "removed")):
            net_rows[kind][0] += count
            net_rows[kind][1] += value
    kept = sum(value for _, value in net_rows.values())
    if abs(first + kept - last) > 0.01:
        raise SystemExit(f"net changes add up to {kept:.3f} um2, the designs differ by {last - first:.3f} um2")
    for kind in sorted(net_rows, key=lambda kind: -net_rows[kind][1]):
        table.append(("kept", kind, net_rows[kind][0], round(net_rows[kind][1], 3)))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            csv.writer(handle).writerows(table)
    for row in table[1:]:
        print(f"{row[0]:14s} {row[1]:36s} {row[2]!s:>6s} {row[3]:9.3f}")
    print(f"cell area {first:.1f} um2 at {args.names[0]}, {last:.1f} um2 at {args.names[-1]}")

    # ---------------------------------------------------------------- nets
    buffers = {name: kind for name, kind in inserted.items()
               if name in final.components and kind not in ("port buffers", "rebuilt logic")}
    by_net = collections.Counter()
    by_group = collections.Counter()
    labels = {}
    for name in buffers:
        source = root_of(final, masters, name, buffers)
        if source[0] in ("undriven", "loop"):
            raise SystemExit(f"buffer {name} has no driver behind it ({source[0]})")
        group, net = describe(source, floorplan, final, masters)
        by_net[net] += 1
        by_group[group] += 1
        labels[net] = group

    print(f"\n{len(buffers)} buffers and hold cells in the final placement, by the signal they serve")
    for group, count in by_group.most_common(args.top):
        print(f"{count:6d}  {group}")
    print("\nsingle nets")
    for net, count in by_net.most_common(args.top):
        print(f"{count:6d}  {net}")
    if args.nets:
        with open(args.nets, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("signal", "buffers"))
            for group, count in by_group.most_common():
                writer.writerow((group, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
