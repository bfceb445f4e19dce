#!/usr/bin/env python3
# ============================================================================
# scan_sim.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

import netlist

PARTITIONS = ("pps_lane", "pps_ctx")
CHAINS = {"pps_lane": 4, "pps_ctx": 4, "pps_slice": 25}
CLOCKS = ("clk", "reg_clk")
SHIFT_PERIOD_NS = 10.0
# Buffers and inverters followed between two chain elements. The class-run
# top's reg_clk chain has 13 repeaters between two register-port flops.
TRACE_DEPTH = 32

misses = 0


def item(ok, text):
    global misses
    print(f"{'pass' if ok else 'MISS'}  {text}")
    if not ok:
        misses += 1


# ---------------------------------------------------------------- chain trace
def successors(module, net, partition_chains):
    """Chain elements that a net reaches through buffers and inverters, with
    the number of inversions on the way."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(TRACE_DEPTH):
        following = []
        for current, parity in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in module.loads.get(current, []):
                if inst == "port":
                    if pin.startswith("scan_out["):
                        found.append(("out", pin, parity))
                    continue
                master = inst.master
                if pin == "SI" and netlist.SCAN_FLOP.match(master):
                    found.append(("flop", inst, parity))
                elif master in partition_chains and pin.startswith("scan_in["):
                    found.append(("partition", (inst, pin), parity))
                elif pin == "A" and netlist.BUFFER.match(master):
                    following.append((inst.pins.get("Y"), parity))
                elif pin == "A" and netlist.INVERTER.match(master):
                    following.append((inst.pins.get("Y"), parity ^ 1))
        frontier = [(net, parity) for net, parity in following if net]
        if not frontier:
            break
    return found


def trace(module, index, partition_chains):
    """Follows chain INDEX from scan_in to scan_out: flops, inverting stages
    and the scan_out bit where it ends."""
    net = module.canonical(f"scan_in[{index}]")
    length = 0
    parity = 0
    visited = set()
    while True:
        found = successors(module, net, partition_chains)
        if len(found) != 1:
            names = ", ".join(describe(element) for element in found[:4]) or "nothing"
            return None, f"after {length} flops the chain reaches {len(found)} elements ({names})"
        kind, element, inversions = found[0]
        parity ^= inversions
        if kind == "out":
            return {"length": length, "inverting": parity, "end": element}, None
        if kind == "flop":
            if element.name in visited:
                return None, f"loop at {element.name}"
            visited.add(element.name)
            length += 1
            parity ^= 1
            net = element.pins.get("QN")
        else:
            inst, pin = element
            inner = partition_chains[inst.master].get(pin)
            if inner is None:
                return None, f"{inst.name}.{pin} is not a traced chain of {inst.master}"
            length += inner["length"]
            parity ^= inner["inverting"]
            net = inst.pins.get(inner["end"])
        if net is None:
            return None, f"after {length} flops the chain has an open output"


def describe(element):
    kind, value, _ = element
    if kind == "out":
        return value
    if kind == "flop":
        return value.name
    return f"{value[0].name}.{value[1]}"


def trace_level(module, count, partition_chains):
    chains = {}
    for index in range(count):
        result, problem = trace(module, index, partition_chains)
        if result is None:
            item(False, f"chain {index}: trace: {problem}")
            continue
        if result["end"] != f"scan_out[{index}]":
            item(False, f"chain {index}: ends at {result['end']}")
            continue
        chains[index] = result
    return chains


# ---------------------------------------------------------------- testbench
def write_testbench(path, module, chains):
    inputs = module.port_bits("input")
    ports = list(module.ports)
    indexes = sorted(chains)
    lengths = [chains[index]["length"] for index in indexes]
    cycles = max(4 * length + 70 for length in lengths)
    half = SHIFT_PERIOD_NS / 2
    connections = []
    declarations = []
    for name in ports:
        if name in module.widths:
            msb, lsb = module.widths[name]
            width = f"[{msb}:{lsb}] "
        else:
            width = ""
        kind = "logic" if module.ports[name] == "input" else "wire"
        declarations.append(f"  {kind} {width}{name};")
        connections.append(f".{name}({name})")
    held = []
    for name in ports:
        if module.ports[name] != "input" or name in CLOCKS or name == "scan_in":
            continue
        value = "'1" if name in ("scan_en", "test_mode", "rst_n", "reg_rst_n") else "'0"
        held.append(f"  assign {name} = {value};")
    clocks = [f"  initial {name} = 1'b0;\n  always #{half} {name} = ~{name};" for name in CLOCKS if name in module.ports]

    text = f"""// Generated by scripts/scan_sim.py
`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {len(indexes)};
  localparam int CYCLES = {cycles};
  localparam int INDEX [CHAINS] = '{{{", ".join(map(str, indexes))}}};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit INVERTING [CHAINS] = '{{{", ".join(str(chains[index]["inverting"]) for index in indexes)}}};

{chr(10).join(declarations)}

  {module.name} dut ({", ".join(connections)});

{chr(10).join(held)}
{chr(10).join(clocks)}

  // Alternating bits, then a one walking through zeros and a zero through ones
  function automatic bit stream(int position, int length);
    if (position < length + 2) return position[0];
    position -= length + 2;
    if (position < length + 33) return position == 16;
    position -= length + 33;
    if (position < length + 33) return position != 16;
    return 1'b0;
  endfunction

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int first_bad  [CHAINS];
  bit expected;
  logic observed;

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) first_bad[chain] = -1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < 3 * LENGTH[chain] + 68) begin
          expected = stream(cycle - LENGTH[chain], LENGTH[chain]) ^ INVERTING[chain];
          observed = scan_out[INDEX[chain]];
          checked[chain]++;
          if ($isunknown(observed)) unknown[chain]++;
          else if (observed !== expected) mismatches[chain]++;
          if (first_bad[chain] < 0 && observed !== expected) first_bad[chain] = cycle;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[INDEX[chain]] = stream(cycle, LENGTH[chain]);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverting %0d checked %0d mismatches %0d unknown %0d first_bad %0d",
               INDEX[chain], LENGTH[chain], INVERTING[chain], checked[chain], mismatches[chain],
               unknown[chain], first_bad[chain]);
    end
    $display("SCAN done");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return cycles


# ---------------------------------------------------------------- faulty netlist
def make_bad(netlist_path, out, chain_index):
    """Ties the SE pin of the middle flop of one chain low in a copy of the
    netlist, so that the flop captures D while the chain shifts."""
    module = next(iter(netlist.read(netlist_path).values()))
    module.build(netlist.make_direction({}))
    net = module.canonical(f"scan_in[{chain_index}]")
    flops = []
    while True:
        found = successors(module, net, {})
        if len(found) != 1 or found[0][0] != "flop":
            break
        flops.append(found[0][1])
        net = found[0][1].pins.get("QN")
    if not flops:
        raise netlist.NetlistError(f"chain {chain_index} has no flop to break")
    victim = flops[len(flops) // 2].name
    with open(netlist_path) as handle:
        text = handle.read()
    escaped = re.escape(f"\\{victim} ") if not re.match(r"^[A-Za-z_][\w$]*$", victim) else re.escape(victim) + r"\s"
    match = re.search(rf"{escaped}\s*\((.*?)\);", text, re.S)
    cell = match.group(0)
    broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", cell)
    with open(out, "w") as handle:
        handle.write(text.replace(cell, broken))
    print(f"tied SE of {victim} (flop {len(flops) // 2} of {len(flops)} in chain {chain_index}) low")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a level's netlist.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="netlists of the partitions, at the top")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--work", required=True, help="folder for the testbench, file list and log")
    parser.add_argument("--simulator", help="command with {files}, {top} and {log}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--make-bad", type=int, metavar="CHAIN", help="write a faulty copy of the netlist to --out")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.make_bad is not None:
        make_bad(args.netlist, args.out, args.make_bad)
        return 0

    print(f"scan shift {args.level}: {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    try:
        modules = netlist.read(args.netlist)
        partitions = {}
        for path in args.partition:
            partitions.update(netlist.read(path))
        cells, model_files = netlist.read_cell_models(args.cell_models)
    except netlist.NetlistError as error:
        print(f"MISS  not available: {error}")
        print("FAIL: the netlists could not be read")
        return 1
    if args.level not in modules:
        print(f"MISS  {args.netlist} has no module {args.level}")
        print("FAIL: 1 missed")
        return 1
    module = modules[args.level]

    # chains of the partitions, then of the level
    direction = netlist.make_direction(partitions)
    partition_chains = {}
    for name in PARTITIONS:
        if name in partitions and args.level == "pps_slice":
            inner = partitions[name]
            inner.build(netlist.make_direction({}))
            traced = trace_level(inner, CHAINS[name], {})
            partition_chains[name] = {f"scan_in[{index}]": chain for index, chain in traced.items()}
    if args.level == "pps_slice":
        for name in PARTITIONS:
            item(name in partitions, f"partition netlist {name} read")
    module.build(direction)
    chains = trace_level(module, CHAINS[args.level], partition_chains)
    for index, chain in sorted(chains.items()):
        print(f"info  chain {index}: {chain['length']} flops, "
              f"{'inverting' if chain['inverting'] else 'not inverting'} from scan_in to scan_out")
    if not chains:
        print("FAIL: no chain could be traced")
        return 1

    # testbench, models and file list
    masters = {inst.master for inst in module.instances.values()}
    for inner in partitions.values():
        masters |= {inst.master for inst in inner.instances.values()}
    masters -= set(partitions) | {os.path.splitext(os.path.basename(path))[0] for path in args.macro_models}
    wrappers = os.path.join(args.work, "threshold_cells.v")
    missing = netlist.write_threshold_wrappers(masters, cells, wrappers)
    item(not missing, f"cell models for {len(masters)} masters" + (f", none for {', '.join(missing[:5])}" if missing else ""))
    testbench = os.path.join(args.work, "scan_tb.sv")
    cycles = write_testbench(testbench, module, chains)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in model_files + [wrappers] + args.macro_models + args.partition + [args.netlist, testbench]:
            handle.write(os.path.abspath(path) + "\n")

    if not args.simulator:
        item(False, "no simulator command given")
        print(f"FAIL: {misses} missed")
        return 1
    log = os.path.join(args.work, "sim.log")
    command = args.simulator.format(files=files, top="scan_tb", log=log)
    print(f"info  {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, log {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"MISS  simulation stopped after {args.timeout} s")
        print(f"FAIL: {misses + 1} missed")
        return 1
    with open(log) as handle:
        output = handle.read()
    item(status == 0, f"simulator exit status {status}")

    results = {}
    for line in output.splitlines():
        match = re.match(r"SCAN chain (\d+) length (\d+) inverting (\d) checked (\d+) mismatches (\d+) "
                         r"unknown (\d+) first_bad (-?\d+)$", line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    item("SCAN done" in output, "simulation reached its end")
    for index in range(CHAINS[args.level]):
        if index not in chains:
            continue
        if index not in results:
            item(False, f"chain {index}: no result in the log")
            continue
        length, inverting, checked, mismatches, unknown, first_bad = results[index]
        text = (f"chain {index}: {length} flops, {checked} bits checked, "
                f"{mismatches} wrong, {unknown} unknown")
        if first_bad >= 0:
            text += f", first at shift cycle {first_bad}"
        item(checked == 3 * length + 68 and mismatches == 0 and unknown == 0, text)

    print(f"{'FAIL' if misses else 'PASS'}: {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
