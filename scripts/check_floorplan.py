#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ============================================================================

import argparse
import fnmatch
import re
import sys

STAGES = ["floorplan", "place", "cts", "route", "final"]

# ---------------------------------------------------------------- targets
# Pin sides are in each level's own frame. Utilization is cells, taps and
# macros over the core, as sign-off counts it.
UTILIZATION_TOLERANCE = 1.5
GAP_LIMIT_UM = 12.0

TARGETS = {
    "pps_lane": {
        "utilization": 43.0,
        "aspect": (1.27, 1.33),
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": 4,
        "sides": [
            ("in_*", "west"), ("done_valid", "west"),
            ("event_*", "east"),
            ("ctx_*", "south"), ("cfg_*", "south"), ("clk", "south"), ("rst_n", "south"),
            ("idle", "south"), ("scan_en", "south"), ("test_mode", "south"),
            ("scan_in*", "south"), ("scan_out*", "south"),
        ],
        "macro_pins": [("*u_buffer_lo*", "east"), ("*u_buffer_hi*", "east"), ("*u_event_ram*", "west")],
    },
    "pps_ctx": {
        "utilization": 46.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": 4,
        "sides": [
            ("ctx0_*", "north"), ("ctx1_*", "north"),
            ("ctx2_*", "south"), ("ctx3_*", "south"), ("clk", "south"), ("rst_n", "south"),
            ("idle", "south"), ("scan_en", "south"), ("test_mode", "south"),
            ("scan_in*", "south"), ("scan_out*", "south"),
        ],
        "macro_pins": [],
    },
    "pps_slice": {
        "utilization": None,
        "top_layer": "M7",
        "supply_layer": None,
        "chains": 25,
        "sides": [
            ("pl_*", "west"), ("clk", "west"), ("rst_n", "west"), ("scan_en", "west"),
            ("test_mode", "west"),
            ("rs_*", "east"), ("scan_in[0-19]", "east"), ("scan_out[0-19]", "east"),
            ("rg_*", "south"), ("reg_clk", "south"), ("reg_rst_n", "south"),
            ("scan_in[20-24]", "south"), ("scan_out[20-24]", "south"),
        ],
        "macro_pins": [],
        "orientations": {"u_lane0": "N", "u_lane1": "N", "u_lane2": "FS", "u_lane3": "FS", "u_ctx": "N"},
    },
}

# ---------------------------------------------------------------- results
misses = 0

# The class-run revision keeps every outline; only its lane's fill differs.
REVISION_UTILIZATION = {"classrun": {"pps_lane": 47.0}}


def item(ok, text):
    global misses
    if ok is None:
        print(f"info  {text}")
        return
    print(f"{'pass' if ok else 'MISS'}  {text}")
    if not ok:
        misses += 1


# ---------------------------------------------------------------- LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


def read_lefs(paths):
    masters = {}
    site = None
    for path in paths:
        master = None
        pin = None
        in_site = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None and len(words) == 2:
                    in_site = True
                elif in_site and words[0] == "SIZE":
                    site = (float(words[1]), float(words[3]))
                elif in_site and words[0] == "END":
                    in_site = False
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    master.pins[pin["name"]] = pin
                    pin = None
                elif pin is None and words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters, site


# ---------------------------------------------------------------- DEF
def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.text = text
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in box.groups())

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))

        self.components = {}
        for statement in def_statements(text, "COMPONENTS"):
            words = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4))
            self.components[unescape(words[1])] = (words[2], location)

        self.pins = {}
        for statement in def_statements(text, "PINS"):
            name = unescape(statement.split()[1])
            net = re.search(r"\+ NET (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            shapes = []
            for port in re.split(r"\+ PORT", statement):
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not placed:
                    continue
                px, py = int(placed.group(1)), int(placed.group(2))
                for layer in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    rect = transform_rect(tuple(int(value) for value in layer.groups()[1:]), placed.group(3))
                    shapes.append((layer.group(1), tuple((value + offset) / self.units for value, offset
                                                         in zip(rect, (px, py, px, py)))))
            self.pins[name] = {"net": unescape(net.group(1)) if net else name,
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

        self.nets = {}
        self.routed_layers = set()
        for statement in def_statements(text, "NETS"):
            name = unescape(statement.split()[1])
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            self.nets[name] = connections
            for route in re.finditer(r"(?:ROUTED|NEW) (M\d+)", statement):
                self.routed_layers.add(route.group(1))

        self.terms = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.terms[(inst, pin)] = net


def transform_rect(rect, orientation):
    x0, y0, x1, y1 = rect
    if orientation == "S":
        x0, y0, x1, y1 = -x1, -y1, -x0, -y0
    elif orientation == "E":
        x0, y0, x1, y1 = -y1, x0, -y0, x1
    elif orientation == "W":
        x0, y0, x1, y1 = y0, -x1, y1, -x0
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_rect(master, location, rect):
    # A LEF rectangle of a master placed at a DEF location and orientation.
    x, y, orientation = location
    width, height = master.width, master.height
    x0, y0, x1, y1 = rect
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    flips = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
    if orientation not in flips:
        raise ValueError(f"orientation {orientation} is not handled")
    flip_x, flip_y = flips[orientation]
    if flip_x:
        x0, x1 = width - x1, width - x0
    if flip_y:
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def box_of(master, location):
    return place_rect(master, location, (0.0, 0.0, master.width, master.height))


def side_of(rect, die, slack=0.001):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(x0 - die[0]) < slack:
        sides.append("west")
    if abs(x1 - die[2]) < slack:
        sides.append("east")
    if abs(y0 - die[1]) < slack:
        sides.append("south")
    if abs(y1 - die[3]) < slack:
        sides.append("north")
    return sides


def matches(name, pattern):
    # Patterns take fnmatch wildcards, or a bus range such as scan_in[0-19].
    ranged = re.fullmatch(r"(\w+)\[(\d+)-(\d+)\]", pattern)
    if ranged:
        bit = re.fullmatch(rf"{ranged.group(1)}\[(\d+)\]", name)
        return bool(bit) and int(ranged.group(2)) <= int(bit.group(1)) <= int(ranged.group(3))
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


# ---------------------------------------------------------------- settings
def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ---------------------------------------------------------------- checks
def check_utilization(design, masters, site, target):
    if target["utilization"] is None:
        item(None, "utilization: the top level has no target; its channel use is in the placement report")
        return
    # The core is the bounding box of the rows and the macros, since the
    # macros stand flush with the core edges. Sign-off counts over the core,
    # the outline figure is printed beside it.
    boxes = [(x, y, x + count_x * max(step_x, site[0]), y + count_y * site[1])
             for x, y, count_x, count_y, step_x, step_y in design.rows]
    area = 0.0
    for name, (master_name, location) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            item(False, f"utilization: no LEF for {master_name} ({name})")
            return
        if master_name.startswith(("FILLER", "DECAP")):
            continue
        area += master.width * master.height
        if master.kind == "BLOCK" and location is not None:
            boxes.append(box_of(master, location))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    value = 100.0 * area / core_area
    goal = target["utilization"]
    item(abs(value - goal) <= UTILIZATION_TOLERANCE,
         f"utilization {value:.1f}% of the core ({area:.0f} of {core_area:.0f} um2, "
         f"{100.0 * area / die_area:.1f}% of the outline), target {goal:.1f} +- {UTILIZATION_TOLERANCE}")


def check_aspect(design, target):
    if "aspect" not in target:
        return
    low, high = target["aspect"]
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = width / height
    item(low <= ratio <= high,
         f"aspect ratio {ratio:.3f}:1 ({width:.3f} x {height:.3f} um), target {low:.2f} to {high:.2f}")


def check_keepouts(design, masters, site, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in design.rows:
        row_boxes.append((x, y, x + count_x * max(step_x, site[0]), y + count_y * site[1]))
    cells = []
    for name, (master_name, location) in design.components.items():
        master = masters.get(master_name)
        if master is not None and location is not None and master.kind != "BLOCK":
            cells.append((name, box_of(master, location)))
    macros = [(name, masters[master_name], location)
              for name, (master_name, location) in design.components.items()
              if master_name in masters and masters[master_name].kind == "BLOCK"]
    if not macros:
        item(None, "keep-outs: no macros")
    for name, master, location in sorted(macros):
        if location is None:
            item(False, f"keep-out {name}: not placed")
            continue
        x0, y0, x1, y1 = box_of(master, location)
        zone = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
        inside = lambda box: min(box[2], zone[2]) - max(box[0], zone[0]) > 1e-6 and \
                             min(box[3], zone[3]) - max(box[1], zone[1]) > 1e-6
        rows_in = sum(1 for box in row_boxes if inside(box))
        cells_in = [cell for cell, box in cells if inside(box)]
        item(rows_in == 0 and not cells_in,
             f"keep-out {name}: {halo_x} x {halo_y} um, {rows_in} rows and {len(cells_in)} cells inside"
             + (f" ({cells_in[0]} ...)" if cells_in else ""))


def check_pin_sides(design, target):
    signal_pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for pattern, side in target["sides"]:
        names = [name for name in signal_pins if matches(name, pattern)]
        claimed.update(names)
        wrong = [name for name in names
                 if not signal_pins[name]["shapes"]
                 or any(side not in side_of(rect, design.die) for layer, rect in signal_pins[name]["shapes"])]
        item(bool(names) and not wrong,
             f"pins {pattern} ({len(names)}): {side}" + (f", not there: {' '.join(sorted(wrong)[:4])}" if wrong else "")
             + ("" if names else ", no such port"))
    unclaimed = sorted(set(signal_pins) - claimed)
    item(not unclaimed, f"pins without a side rule: {len(unclaimed)}" + (f" ({' '.join(unclaimed[:4])})" if unclaimed else ""))


def pin_side_in_frame(master, orientation):
    # The side of a macro that its signal pins face once placed.
    rects = [rect for pin in master.pins.values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    placed = [place_rect(master, (0.0, 0.0, orientation), rect) for rect in rects]
    box = box_of(master, (0.0, 0.0, orientation))
    centre_x = sum((rect[0] + rect[2]) / 2 for rect in placed) / len(placed)
    centre_y = sum((rect[1] + rect[3]) / 2 for rect in placed) / len(placed)
    offsets = {"west": box[0] - centre_x, "east": centre_x - box[2],
               "south": box[1] - centre_y, "north": centre_y - box[3]}
    return max(offsets, key=offsets.get)


def check_orientations(design, masters, target):
    for pattern, side in target["macro_pins"]:
        found = [(name, master_name, location) for name, (master_name, location) in design.components.items()
                 if fnmatch.fnmatchcase(name, pattern) and master_name in masters and masters[master_name].kind == "BLOCK"]
        if len(found) != 1:
            item(False, f"macro {pattern}: {len(found)} instances match, expected one")
            continue
        name, master_name, location = found[0]
        facing = pin_side_in_frame(masters[master_name], location[2]) if location else "unplaced"
        item(facing == side, f"macro {name} ({location[2] if location else '-'}): pins face {facing}, target {side}")
    for name, orientation in sorted(target.get("orientations", {}).items()):
        master_name, location = design.components.get(name, (None, None))
        placed = location[2] if location else "missing"
        item(placed == orientation, f"partition {name}: {placed}, target {orientation}")


def check_gaps(design, masters):
    blocks = [(name, box_of(masters[master_name], location))
              for name, (master_name, location) in design.components.items()
              if master_name in masters and masters[master_name].kind == "BLOCK" and location]
    die = design.die
    for name, box in sorted(blocks):
        for side in ("west", "east", "south", "north"):
            if side in ("west", "east"):
                edge = box[0] if side == "west" else box[2]
                limit = die[0] if side == "west" else die[2]
                faces = [other[2] if side == "west" else other[0] for other_name, other in blocks
                         if other_name != name and min(other[3], box[3]) - max(other[1], box[1]) > 0
                         and ((other[2] <= edge) if side == "west" else (other[0] >= edge))]
            else:
                edge = box[1] if side == "south" else box[3]
                limit = die[1] if side == "south" else die[3]
                faces = [other[3] if side == "south" else other[1] for other_name, other in blocks
                         if other_name != name and min(other[2], box[2]) - max(other[0], box[0]) > 0
                         and ((other[3] <= edge) if side == "south" else (other[1] >= edge))]
            nearest = max(faces + [limit]) if side in ("west", "south") else min(faces + [limit])
            gap = abs(edge - nearest)
            item(gap <= GAP_LIMIT_UM + 1e-6, f"gap {name} {side}: {gap:.3f} um (limit {GAP_LIMIT_UM})")


def check_ctx_rows(design, masters):
    # Each lane's ctx_ pins stand exactly over (or under) the context
    # partition's pins of the same lane.
    ctx_master, ctx_location = design.components.get("u_ctx", (None, None))
    if ctx_master not in masters or ctx_location is None:
        item(False, "ctx_ rows: u_ctx is not placed")
        return
    for lane in range(4):
        lane_master, lane_location = design.components.get(f"u_lane{lane}", (None, None))
        if lane_master not in masters or lane_location is None:
            item(False, f"ctx_ rows of u_lane{lane}: not placed")
            continue
        off = []
        pins = [pin for pin in masters[lane_master].pins if pin.startswith("ctx_")]
        for pin in pins:
            lane_rect = place_rect(masters[lane_master], lane_location, masters[lane_master].pins[pin]["rects"][0])
            ctx_pin = masters[ctx_master].pins.get(f"ctx{lane}_" + pin[len("ctx_"):])
            if ctx_pin is None:
                off.append(pin)
                continue
            ctx_rect = place_rect(masters[ctx_master], ctx_location, ctx_pin["rects"][0])
            if abs((lane_rect[0] + lane_rect[2]) - (ctx_rect[0] + ctx_rect[2])) > 0.002:
                off.append(pin)
        item(bool(pins) and not off,
             f"ctx_ row of u_lane{lane}: {len(pins) - len(off)} of {len(pins)} pins over ctx{lane}_")


# ---------------------------------------------------------------- scan chains
def is_scan_flop(master_name):
    return master_name.startswith("SDF")


def is_buffer(master_name):
    return master_name.startswith(("BUF", "INV", "HB"))


def net_of(design, inst, pin):
    return design.terms.get((inst, pin))


def follow(design, net, masters, depth=0):
    # Scan loads of a net, through buffers and inverters.
    found = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            found.append(("port", pin, None))
            continue
        master_name = design.components.get(inst, ("", None))[0]
        if is_scan_flop(master_name) and pin == "SI":
            found.append(("flop", inst, None))
        elif masters.get(master_name) is not None and masters[master_name].kind == "BLOCK" \
                and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", inst, pin))
        elif is_buffer(master_name) and pin == "A" and depth < 8:
            output = net_of(design, inst, "Y")
            if output:
                found.extend(follow(design, output, masters, depth + 1))
    return found


def check_chains(design, masters, target, settings, stage):
    must_stitch = STAGES.index(stage) >= STAGES.index("place")
    chains = sorted(int(match.group(1)) for name in design.pins
                    for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    outputs = [name for name in design.pins if re.fullmatch(r"scan_out\[\d+\]", name)]
    item(len(chains) == target["chains"] and len(outputs) == target["chains"],
         f"scan ports: {len(chains)} scan_in and {len(outputs)} scan_out, target {target['chains']}")

    # Chains of the level's own flops come from the settings; the others
    # pass through a partition, whose own check covers its inside.
    own = []
    for entry in settings.get("SCAN_CHAINS", "").split():
        own.extend(int(index) for index in entry.split(":")[1].split(","))
    through = [index for index in chains
               if any(kind == "block" for kind, name, pin in follow(design, design.pins[f"scan_in[{index}]"]["net"], masters))]
    item(sorted(own + through) == chains,
         f"scan chains: {len(own)} own in the settings ({','.join(map(str, own))})"
         + (f", {len(through)} through partitions" if through else ""))

    total_flops = sum(1 for master_name, location in design.components.values() if is_scan_flop(master_name))
    on_chains = set()
    for index in chains:
        start = design.pins[f"scan_in[{index}]"]["net"]
        end_port = f"scan_out[{index}]"
        loads = follow(design, start, masters)
        if not any(kind in ("flop", "block") for kind, name, pin in loads):
            item(False if must_stitch else None,
                 f"scan chain {index}: not stitched" + (" (stitched from placement on)" if must_stitch else " (stage " + stage + ")"))
            continue
        flops = 0
        blocks = []
        net = start
        ended = False
        for step in range(total_flops + 50):
            loads = follow(design, net, masters)
            scan_loads = [load for load in loads if load[0] in ("flop", "block")]
            if any(kind == "port" and name == end_port for kind, name, pin in loads) and (flops or blocks):
                ended = True
                break
            if len(scan_loads) != 1:
                break
            kind, inst, pin = scan_loads[0]
            if kind == "flop":
                if inst in on_chains:
                    break
                on_chains.add(inst)
                flops += 1
                net = net_of(design, inst, "QN") or net_of(design, inst, "Q")
            else:
                blocks.append(f"{inst}/{pin}")
                net = net_of(design, inst, pin.replace("scan_in", "scan_out"))
            if net is None:
                break
        text = f"scan chain {index}: scan_in[{index}]"
        if blocks:
            text += " -> " + " -> ".join(blocks)
        if flops:
            text += f" -> {flops} flops"
        text += f" -> scan_out[{index}]" if ended else f" stops after {flops} flops"
        item(ended, text)
    item(len(on_chains) == total_flops or not on_chains and not must_stitch,
         f"scan flops on chains: {len(on_chains)} of {total_flops}")


def check_layers(design, target, settings):
    top = target["top_layer"]
    limit = int(top[1:])
    setting = settings.get("MAX_ROUTING_LAYER", "")
    item(setting == top, f"routing layers: MAX_ROUTING_LAYER {setting or 'unset'}, target {top}")
    high_pins = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                 for layer, rect in pin["shapes"] if int(layer[1:]) > limit]
    item(not high_pins, f"signal pins above {top}: {len(high_pins)}")
    if design.routed_layers:
        high = sorted(layer for layer in design.routed_layers if int(layer[1:]) > limit)
        item(not high, f"signal wires on {' '.join(sorted(design.routed_layers))}, none above {top}")
    else:
        item(None, "signal wires: none routed yet")
    if target["supply_layer"]:
        supply = [(name, layer) for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")
                  for layer, rect in pin["shapes"]]
        layers = sorted({layer for name, layer in supply})
        item(bool(supply) and layers == [target["supply_layer"]],
             f"supply pins: {len(supply)} shapes on {' '.join(layers) or 'no layer'}, target {target['supply_layer']}")


# ---------------------------------------------------------------- bad inputs
def make_bad(path, kind, out, target):
    with open(path) as handle:
        text = handle.read()
    if kind == "pin":
        # The first pin of the first side rule moves to the opposite edge.
        design = Design(path)
        pattern, side = target["sides"][0]
        name = next(name for name in sorted(design.pins) if matches(name, pattern))
        block = re.search(rf"^    - {re.escape(name)} \+ NET .*?;\n", text, re.S | re.M).group(0)
        placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        x, y = int(placed.group(2)), int(placed.group(3))
        width, height = (int(round(value * design.units)) for value in design.die[2:])
        if side in ("west", "east"):
            x = width - x
        else:
            y = height - y
        moved = block.replace(placed.group(0), f"{placed.group(1)} ( {x} {y} ) {placed.group(4)}")
        text = text.replace(block, moved)
        print(f"moved pin {name} from the {side} edge to ({x / design.units}, {y / design.units})")
    elif kind == "outline":
        # The die grows by a tenth in height, which takes the ratio off target.
        design = Design(path)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        taller = int(die.group(4)) * 11 // 10
        text = text.replace(die.group(0), f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {taller} ) ;")
        print(f"made the die {design.die[3]:.3f} -> {taller / design.units:.3f} um tall")
    else:
        # The first macro with an orientation target is turned over.
        names = [pattern for pattern, side in target["macro_pins"]] or sorted(target.get("orientations", {}))
        match = re.search(rf"^    - (\S*{re.escape(names[0].strip('*'))}\S*) (\S+) \+ (FIXED|FIRM|PLACED) "
                          rf"\( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
        turned = {"N": "S", "S": "N", "FN": "FS", "FS": "FN"}[match.group(6)]
        text = text.replace(match.group(0), match.group(0)[:-len(match.group(6))] + turned)
        print(f"turned macro {match.group(1)} from {match.group(6)} to {turned}")
    with open(out, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--stage", default="place", choices=STAGES)
    parser.add_argument("--make-bad", choices=["pin", "macro", "outline"], help="write a faulty copy of the DEF to --out and stop")
    parser.add_argument("--out")
    parser.add_argument("--revision", default="base", choices=["base", *REVISION_UTILIZATION])
    args = parser.parse_args()

    target = dict(TARGETS[args.level])
    target["utilization"] = REVISION_UTILIZATION.get(args.revision, {}).get(args.level, target["utilization"])
    if args.make_bad:
        make_bad(args.def_file, args.make_bad, args.out, target)
        return 0

    masters, site = read_lefs(args.lef)
    settings = read_settings(args.config)
    design = Design(args.def_file)
    print(f"check {args.level} ({args.revision} revision) at {args.stage}: {args.def_file}")

    check_utilization(design, masters, site, target)
    check_aspect(design, target)
    check_keepouts(design, masters, site, settings)
    check_pin_sides(design, target)
    check_orientations(design, masters, target)
    if args.level == "pps_slice":
        check_gaps(design, masters)
        check_ctx_rows(design, masters)
    check_chains(design, masters, target, settings, args.stage)
    check_layers(design, target, settings)

    print(f"{'FAIL' if misses else 'PASS'}: {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
