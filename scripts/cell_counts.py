#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cells of each level from synthesis to layout
# ============================================================================

import argparse
import os
import re
import sys

LEVELS = ("pps_lane", "pps_ctx", "pps_slice")
COPIES = {"pps_lane": 4, "pps_ctx": 1, "pps_slice": 1}

# Instance name prefixes of the cells that the layout adds. Every other
# instance keeps its synthesized name.
ADDED = (
    ("fill", ("FILLER_",)),
    ("taps", ("TAP_TAPCELL_ROW_", "PHY_EDGE_ROW_")),
    ("clock tree", ("clkbuf_", "clkload", "sram_clock_", "cts_")),
    ("hold buffers", ("hold",)),
    ("repair buffers", ("rebuffer", "remap", "load_slew", "input", "output", "wire", "max_length",
                        "split", "fanout", "port_buffer", "clone")),
)


def synthesized(path):
    text = open(path).read()
    found = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells\s*$", text, re.M)
    if not found:
        raise ValueError(f"no cell count in {path}")
    return int(found.group(1))


def layout(path, macros):
    counts = {name: 0 for name, _ in ADDED}
    counts["synthesized logic"] = 0
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("- "):
            continue
        name, master = line.split()[1:3]
        if master in macros:
            counts["synthesized logic"] += 1
            continue
        for kind, prefixes in ADDED:
            if name.startswith(prefixes):
                counts[kind] += 1
                break
        else:
            counts["synthesized logic"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Counts each level's cells after synthesis and in the final layout.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="final")
    args = parser.parse_args()

    macros = {"fakeregfile_128x64", "fakeram_256x128", "pps_lane", "pps_ctx"}
    rows = []
    for level in LEVELS:
        synth = os.path.join(args.build, level, "synth_cells.txt")
        final = os.path.join(args.build, level, f"{args.stage}.def")
        for path in (synth, final):
            if not os.path.isfile(path):
                print(f"MISS  not available: {path}")
                return 1
        rows.append((level, synthesized(synth), layout(final, macros)))

    kinds = ["synthesized logic"] + [name for name, _ in ADDED if name != "fill"]
    header = f"{'level':<12}{'copies':>7}{'synthesis':>11}" + "".join(f"{kind:>19}" for kind in kinds) + f"{'placed':>9}{'fill':>9}"
    print(header)
    totals = {"synthesis": 0, "placed": 0, **{kind: 0 for kind in kinds}}
    for level, synth, counts in rows:
        placed = sum(counts[kind] for kind in kinds)
        copies = COPIES[level]
        print(f"{level:<12}{copies:>7}{synth:>11}" + "".join(f"{counts[kind]:>19}" for kind in kinds)
              + f"{placed:>9}{counts['fill']:>9}")
        totals["synthesis"] += copies * synth
        totals["placed"] += copies * placed
        for kind in kinds:
            totals[kind] += copies * counts[kind]
    print(f"{'slice':<12}{'':>7}{totals['synthesis']:>11}" + "".join(f"{totals[kind]:>19}" for kind in kinds)
          + f"{totals['placed']:>9}")
    print("Counts include the macros (3 a lane, 8 in the context partition) and, at the top, the 5 partitions.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
