# Hailstone-PPS

Hailstone-PPS is a four-lane payload parser slice in ASAP7 at 1.125 GHz. It
takes reassembled payload as 128-bit beats tagged with an 11-bit context slot,
scans every flow as one byte stream against a programmable table of literal
tokens, advances a stack-free grammar state per flow and reports each token as
a 64-bit event, at 16 bytes a cycle (144 Gb/s). The slice is built in three
levels: four lane partitions (`pps_lane`, three 128x64 two-port SRAMs each),
one context partition (`pps_ctx`, eight 256x128 banks holding 2,048 flow
contexts) and the top (`pps_slice`).

<img src="doc/images/pps_slice_place.png" alt="Placed slice" width="320">

The picture shows the placed slice of top run R8 (`runs/outline_runs.rst`),
with the lanes and the context partition as their placed abstracts; the
ingress is green, the feeds magenta, the egress yellow and the register
port cyan.

## Status

The lane was outlined again at 130.464 x 100.170 um (1.302:1) and every
level rebuilt on the new outlines (runs L6, C6 and R8 in
`runs/outline_runs.rst`). From a fresh clone with an empty build folder,
`make signoff` built every level to GDS at commit `1270f3b`. The top then
failed on scan-enable slew, which its ECO now repairs, and the bench gained
the `flow_affinity` sweep and the short reset run, so `make signoff` was run
again in that clone at commit `c8a5cc2`, keeping the partitions' layouts,
whose inputs had not changed. At `c8a5cc2` `pps_lane` and `pps_ctx` give
SIGNOFF PASS with the locked die area goals judged. **The top is not signed
off**: its run at `c8a5cc2` fails the rtl check, which finds no partner for
seven bits of the ingress's flow-table counters
(`runs/signoff_runs.rst`, section 8); every other check that had ended by
then passed. Figures below name their run; those at placement rest on ideal
clocks and are estimates.

| Target | Limit | Measured (third clean run, `c8a5cc2`) | Source |
|---|---|---|---|
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +57.5 ps, hold +9.1 ps, IR 0.71% VDD and 0.64% VSS, 33.3 mW | `runs/signoff_runs.rst`, sections 6 and 8 |
| Context partition, whole sign-off | SIGNOFF PASS | PASS: setup +6.1 ps, hold +5.0 ps, IR 0.31% VDD and 0.34% VSS, 36.2 mW | `runs/signoff_runs.rst`, sections 6 and 8 |
| Top, whole sign-off | SIGNOFF PASS | **FAIL on rtl alone** (28 checks passed): setup +13.8 ps, hold +9.9 ps, IR 1.68% VDD and 1.64% VSS, 181.4 mW, DRC and LVS clean | `runs/signoff_runs.rst`, section 8; `signoff/pending` |
| Die area goals | lane 12,948 to 13,209, context 33,273 to 33,946, slice 104,591 to 106,704 um2 | 13,069, 33,603 and 105,860 um2 | sign-off goals |
| Lane aspect ratio | 1.27 to 1.33 | 1.302 | `make check-floorplan-pps_lane` |
| Lane utilization | 43% | 43.3% | `make check-floorplan-pps_lane` |
| Context utilization | 46% | 46.7% | `runs/outline_runs.rst` |
| Channels | 12 um or less | 12.0 um widest | `make check-floorplan-pps_slice` |
| Global route overflow | none | 0 at every level | `runs/outline_runs.rst` |
| Grammar loop at placement | +60 ps or better | +133.3 ps (+72.7 ps after the ECO) | `runs/outline_runs.rst` |
| Cells against the plan | about 116,000 planned | 125,790 synthesized, 175,734 placed with taps, clock trees, hold and repair buffers | `doc/spec.rst` section 2, `scripts/cell_counts.py` |
| Throughput, workload run with event bursts | at least 16.0 bytes a cycle | 16.000 | sign-off goals, `+test=workload` |
| Coverage, lines and branches | 90% at every level | lane 100% and 99.3%, context 100% and 100%, top 100% and 99.2% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | lane 28 and 19, context 27 and 20, top 27 and 17 | sign-off mutants |
| Static drop, levels added | 3% a rail | 2.39% VDD, 2.28% VSS | `make targets` |
| SLVT share | 35% or less | lane 4.3%, context 7.3%, top 19.2%, slice 7.0% | `make targets` |
| Clock-gated flops | 95% or more | lane 99.9%, context 99.9%, top 97.9%, slice 99.7% | `make targets` |
| Idle power | 15% of full load or less | 5.9% (2.91 mW against 49.06 mW) | `make idle-power`, `make targets` |
| Flat timing, port paths judged | setup and hold met | setup +13.1 ps (SS), hold +6.6 ps (FF), both modes | `make flat-timing` |
| Scan shift through every chain | every chain intact | PASS at every level | `make scan-sim-LEVEL` |
| Four-state reset check | no control output unknown | PASS on the final netlists | `make xcheck-final` |
| CI | about 20 minutes | 15.6 minutes at `4d90ca7`, 9 passed, 0 failed | `bash .ci/run` |

Open items stand in `signoff/pending` with their figures: the top's rtl
check, which finds no partner for seven bits of the ingress's flow-table
counters. The equivalence checker's proof of the synthesized top against
the RTL ended undecided, so no own check stands in for it yet. The
following gaps are known:

- The top's mutants 24, 25 and 94 only hold a clock gate open, and 31 only
  adds a save of a closed flow. Bench probes on the gates' enables and on
  the saves caught all four, but sign-off's design check refuses a bench
  that binds inside the design, and the RTL is frozen, so they stay
  survivors (`runs/signoff_runs.rst`, section 7). Mutant 91 is now caught
  by the `flow_affinity` sweep over every flow-table entry.
- A reset root with no stretch passes `short_reset`, and the specification
  sets no minimum stretch, so the top's mutant 107 stays a survivor.
- On seed 8 the `core_reset`, `power_up` and `registers` entries fail, with
  the bench before the survivor changes too; the cause was not found.
- The top's placement differs between checkouts in different folders with
  the same inputs; in one folder the flow repeats exactly.
- The context partition's worst setup path (+6.1 ps) is a port path with
  five hold buffers, which the budget from the mean clock arrival calls for.

The RTL of the base revision is frozen at commit `dd2edae`. The class-run
revision is specified (`doc/spec.rst` section 13, review rows R20 to R27 in
`doc/design_review.rst`). Its RTL and its bench and reference model are
patches in `eco/`, which `make classrun-src` applies to a copy. Its lane
synthesizes to 30,087 cells, and the revision's bench entries pass on the
patched RTL on seeds 1 to 3 with the workload at 16.000 bytes a cycle, as
run outside sign-off. Its sign-off configurations, layout, sign-off and
hand-off views are not done yet.

## Outlines

The outlines below are frozen for both revisions.

| Level | Die (um) | Die (um2) | Core (um) | Core (um2) |
|---|---|---|---|---|
| `pps_lane` | 130.464 x 100.170 | 13,068.6 | 126.144 x 98.010 | 12,363.4 |
| `pps_ctx` | 272.928 x 123.120 | 33,602.9 | 268.596 x 120.960 | 32,489.4 |
| `pps_slice` | 296.352 x 357.210 | 105,860.9 | 294.192 x 355.050 | 104,452.9 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, wrappers for SRAMs, clock gates and synchronizers, and simulation models of the two SRAMs |
| `tb/` | self-checking slice testbench and reference model |
| `model/` | protocol models of flow affinity and the context save and load (`make model`) |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan and placement scripts for OpenROAD-flow-scripts |
| `tools/` | the implementation tools' make include, synthesis script and notes, with their versions and which step each runs |
| `designs/`, `signoff/` | design descriptions (written by `scripts/design_files.py`) and sign-off configurations with the locked limits |
| `doc/` | specification, interface, design review and layout pictures |
| `runs/` | table of runs and run records |
| `scripts/` | floorplan and scan check and the design-description generator |

## Building

The build needs the tools named in `tools/README.rst`, OpenROAD-flow-scripts with
its ASAP7 platform (`FLOW_HOME`), Verilator, and the machine's `signoff`
command, which is the project's sign-off. `build/` holds every result and is
never committed.

| Command | Result |
|---|---|
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | netlist, floorplan and placed database of `pps_lane`, `pps_ctx` or `pps_slice` under `build/LEVEL/` |
| `make cts-LEVEL`, `grt-LEVEL`, `detail-LEVEL`, `eco-LEVEL`, `final-LEVEL` | clock tree, routing, ECO round, final database, netlist, DEF and GDS |
| `make views` | abstracts and timing views of the partitions, one corner a session |
| `make check-floorplan-LEVEL`, `make check-place-LEVEL` | floorplan and scan targets, and the placement gate |
| `make equiv-LEVEL NETLIST=FILE` | equivalence of a netlist with the RTL |
| `make scan-sim-LEVEL`, `make xcheck`, `make flat-timing`, `make targets`, `make idle-power` | the project's own checks of what sign-off does not measure (`runs/own_checks.rst`) |
| `make model` | both protocol models (needs the Debian package `rumur`) |
| `make layouts` | every level to GDS: both partitions, their views, then the top |
| `make signoff` | `make layouts`, a whole sign-off run of each level (the two partitions side by side, then the top), then the scan, four-state, flat timing, idle power and target checks, with a summary of every failure |
| `make classrun-src` | the class-run revision's sources: the frozen RTL, bench and design files with the patches of `eco/` applied, under `build/classrun/src/` |
| `make handoff` (`handoff-base`, `handoff-classrun`) | the views chip integration takes, per revision under `build/handoff/REV/`: GDS, netlist, LEF, Liberty and sign-off's SPEF at SS, TT and FF, and each mode's SDC as the timer reads it, for every level, with `MANIFEST.csv`; it fails on an input that is missing or is not the file sign-off read |
| `signoff run signoff/LEVEL.toml` | sign-off of a level |

The test command is `bash .ci/run`. It runs the targets of `make ci` side by
side: `signoff run --only lock,design,bench,mutants,coverage` at every level, the lane
flow through placement with its gate, the equivalence check of the placed
lane netlist against the RTL, `signoff run --early` at every level, and the
floorplan check, and it ends with a count of passed and failed steps.
