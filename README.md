# Hailstone-PPS

Hailstone-PPS is a four-lane payload parser slice in ASAP7 at 1.125 GHz. It
takes reassembled payload as 128-bit beats tagged with an 11-bit context slot,
scans every flow as one byte stream against a programmable table of literal
tokens, advances a stack-free grammar state per flow and reports each token as
a 64-bit event, at 16 bytes a cycle (144 Gb/s). The slice is built in three
levels: four lane partitions (`pps_lane`, three 128x64 two-port SRAMs each),
one context partition (`pps_ctx`, eight 256x128 banks holding 2,048 flow
contexts) and the top (`pps_slice`). The class-run revision adds four
class-run tokens to each lane and grows the grammar to 36 states on the
same outlines and pins.

<img src="doc/images/pps_slice_place.png" alt="Placed slice" width="320">

The picture shows the placed base slice of the clean run at `58767c8`,
with the lanes and the context partition as their placed abstracts; the
ingress is green, the feeds magenta, the egress yellow and the register
port cyan.

## Status

Release 1.0 delivers two revisions on the same die, pins and supply grid:
the base revision (literal tokens, 32 grammar states) and the class-run
revision (four class-run tokens a lane, 36 states), whose RTL and bench are
patches in `eco/`. One `make signoff SIGNOFF_JOBS=14` in a fresh clone at
commit `58767c8`, with an empty build folder and an empty home folder,
built both revisions to GDS and ran every sign-off configuration and own
check in 2 h 13 min (`runs/signoff_runs.rst` section 9,
`runs/classrun_runs.rst` section 4). The same command at the release commit
`49cdd84` (tag `v1.0`), which adds the hand-off script's input matching,
the pictures and the documents, rebuilt the same layouts and gave the same
verdicts and figures in 2 h 8 min.

- **Base revision: signed off.** SIGNOFF PASS at `pps_lane`, `pps_ctx` and
  `pps_slice`, with the locked die area goals judged, and every own check
  passes.
- **Class-run revision: SIGNOFF PASS at every level, one target open.** Its
  lane places at 51.4% of the core against the about 47% that the
  specification expects, so the floorplan check misses and the revision is
  not signed off as a whole (`signoff/pending`, `classrun_lane_utilization`).
  Every other own check passes.

`make handoff` at `49cdd84` wrote both revisions' views from that build
in 21 s (base
660 MB, class-run 724 MB). The lock check had nothing to compare in the
clone, which lies outside the project's workspace; `signoff lock` at the
same commit in the workspace gave LOCK PASS. Figures at placement rest on
ideal clocks and are estimates.

| Target | Limit | Base | Class-run | Source |
|---|---|---|---|---|
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +57.5 ps, hold +9.1 ps, IR 0.71% VDD and 0.64% VSS, 33.35 mW | PASS: setup +47.4 ps, hold +9.1 ps, IR 0.71% and 0.64%, 34.92 mW | sign-off reports |
| Context partition, whole sign-off | SIGNOFF PASS | PASS: setup +6.1 ps, hold +5.0 ps, IR 0.31% and 0.34%, 36.18 mW | PASS with the revision's bench, same layout: 36.54 mW | sign-off reports |
| Top, whole sign-off | SIGNOFF PASS | PASS: setup +13.8 ps, hold +9.9 ps, IR 1.68% and 1.64%, 181.4 mW, DRC and LVS clean | PASS: setup +15.0 ps, hold +9.6 ps, IR 1.76% and 1.71%, 187.6 mW, DRC and LVS clean | sign-off reports |
| Frozen outline, pins and pin order | unchanged from the base | the base | 0 changes at lane and top | sign-off `frozen` |
| Die area goals | lane 12,948 to 13,209, context 33,273 to 33,946, slice 104,591 to 106,704 um2 | 13,069, 33,603 and 105,860 um2 | the same outlines | sign-off goals |
| Lane aspect ratio | 1.27 to 1.33 | 1.302 | 1.302 | `make check-floorplan-pps_lane` |
| Lane utilization | 43% base, about 47% class-run (+-1.5) | 43.3% | **51.4%, missed** | `make check-floorplan-pps_lane`, `make classrun-check-floorplan-pps_lane` |
| Context utilization | 46% | 46.7% | the same layout | `make check-floorplan-pps_ctx` |
| Channels | 12 um or less | 12.0 um widest | the same die | `make check-floorplan-pps_slice` |
| Global route overflow | none | 0 at every level | 0 at every level | `runs/outline_runs.rst`, `runs/classrun_runs.rst` |
| Grammar loop | +60 ps or better at placement | +133.3 ps placed, +72.7 ps after the ECO | +108.1 ps placed, +41.7 ps after the ECO | `runs/classrun_runs.rst` |
| Cells against the plan | about 116,000 planned | 125,815 synthesized, 176,194 placed | 149,979 synthesized, 203,104 placed | `doc/spec.rst` section 2, `scripts/cell_counts.py` |
| Throughput, workload run | at least 16.0 bytes a cycle | 16.000 | 16.000 | sign-off goals |
| Coverage, lines and branches | 90% at every level | lane 100% and 99.3%, context 100% and 100%, top 100% and 99.2% | lane 100% and 99.5%, context 100% and 100%, top 100% and 99.4% | sign-off coverage |
| Mutants, all and control draws | 85% and 70% | lane 28/30 and 19/20, context 27/30 and 20/20, top 27/30 and 17/20 | lane 28/30 and 19/20, context 29/30 and 20/20, top 27/30 and 17/20 | sign-off mutants |
| Static drop, levels added | 3% a rail | 2.39% VDD, 2.28% VSS | 2.47% VDD, 2.36% VSS | `make targets` |
| SLVT share | 35% or less | lane 4.3%, context 7.3%, top 19.2%, slice 7.0% | lane 6.6%, top 19.3%, slice 8.3% | `make targets` |
| Clock-gated flops | 95% or more | lane 99.9%, context 99.9%, top 97.9%, slice 99.7% | lane 99.9%, slice 99.7% | `make targets` |
| Idle power | 15% of full load or less | 5.9% (2.911 of 49.06 mW) | 5.4% (2.970 of 54.54 mW) | `make idle-power`, `make targets` |
| Flat timing, port paths judged | setup and hold met | setup +13.1 ps (SS), hold +6.6 ps (FF) | setup +13.1 ps, hold +6.4 ps | `make flat-timing` |
| Scan shift through every chain | every chain intact | PASS at every level | PASS at every level | `make scan-sim-LEVEL` |
| Four-state reset check | no control output unknown | PASS | PASS | `make xcheck-final` |
| CI | about 20 minutes | 10 passed, 0 failed in 10.7 minutes at `2406499` and in 12.1 minutes at `566e237`, both revisions' steps included | | `bash .ci/run` |

The `make classrun-…` targets run the same checks on the class-run
revision's build folder.

## Open items and known gaps

- **Class-run lane utilization.** 51.4% of the core against about 47%. The
  revision's lane synthesizes to 19% more cell area than the base lane,
  where about 8% was planned, and it already fills 49.7% of the core after
  the scan swap and the taps. Synthesis for area (51.3%) and placement with
  every optional repair and the port buffers left out (50.8%) did not close
  it, and the function is neither cut nor padded
  (`runs/classrun_runs.rst` section 1).
- **Mutant survivors.** Base: lane 3, 15 and 96, context 1, 16 and 29, top
  24, 25, 31, 93, 94 and 107. Class-run: lane 3, 16 and 98, context 16, top
  25, 26, 32, 93, 105 and 106. The top's 24, 25 and 94 (class-run 25, 26
  and 93) only hold a clock gate open and 31 only adds a save of a closed
  flow; bench probes caught them, but sign-off refuses a bench that binds
  inside the design (`runs/signoff_runs.rst` section 7). A reset root with
  no stretch passes `short_reset`, and the specification sets no minimum
  stretch (107, class-run 105). After release 1.0 the class-run bench
  gained `classrun_held_beat`, which catches the class-run top's 32 (a bench
  and mutants run of that top: 28 of 30 and 17 of 20 caught); 106 writes a
  context that the scan core never reads while the previous one is carried,
  which a scratch monitor confirmed at 2,058 loads, and the equivalence
  checker gave no valid proof (`runs/classrun_runs.rst` section 5).
- **Flow-table counters.** Release 1.0's top rtl check read
  `u_ingress.flow_packets` under their netlist index (`[[retimed]]`), with
  their next states left to random cycles. After the release the counters
  are declared as one packed vector a lane, which the check and synthesis
  name alike, and the entry is gone. The resynthesized top was proved equal
  to the release's synthesis, and both tops' rtl checks pass on rebuilt
  layouts with every register proved ("Whole sign-off runs of the frozen
  RTL", section 10).
  Neither top's whole sign-off has been run again since.
- **Seed 8.** The `core_reset`, `power_up` and `registers` entries fail on
  seed 8, and sign-off runs them on their own seeds, where they pass. A run
  of `+test=core_reset +seed=8` on the base RTL reports 2 events at the
  core reset against 264 on seed 9, and its one error is the bench's own
  rule that every lane reports an event after the reset with full lanes
  ("no event from lane 0"). No event disagrees with the reference model,
  so the likely cause is the random token table of that seed, which gives
  lane 0 no event. The bench is locked for release 1.1, so the fix waits
  until it is open again.
- **Small margins.** The context partition's worst setup path (+6.1 ps) is a
  port path through five hold buffers, and hold margins are 5 to 10 ps
  after the 8 ps uncertainty.
- **Estimates.** The SRAMs have no layout and typical timing views only, so
  their timing, power and IR are estimates; the kit has no LVS deck and no
  antenna rules. Scan capture is neither timed nor simulated.
- **Hand-off views.** `make handoff` now writes every level's Liberty in
  modes `func` and `shift`. The shift views were checked by the hand-off's
  file targets on layouts built without sign-off, with the flow's
  extraction in place of sign-off's. The func files came out
  byte-identical to those of the earlier rules, and every shift view times
  every scan port. A full `make handoff` after a full sign-off has not yet run with
  them (run record "Hand-off views in mode shift"). The views leave out the
  constraints' `-to` exceptions, and the routed database is not in
  sign-off's record, so the hand-off checks the files that sign-off read.

## After release 1.0

The commits after `v1.0` add the records of the release run, and the
`classrun_held_beat` run to the class-run bench (`eco/`) with its record.
The class-run layouts are unchanged, and the release's sign-off runs did
not include that run. With it, the class-run top's bench and mutants checks
pass (28 of 30 and 17 of 20 caught), the class-run lane and context
partition pass `--only design,bench`, and CI passes at `566e237` (10
passed, 0 failed, 12.1 minutes). The class-run levels' whole sign-off has
not been run again with it.

Later commits make `make handoff` write each level's Liberty in mode
`shift` beside mode `func`, for both revisions. The layouts and the func
files are unchanged (see "Hand-off views" above).

The ingress's flow-table counters were then declared as one packed vector
a lane, so that the top's rtl check pairs them by name, and the
`[[retimed]]` entry left both top configurations. Both tops were laid out
again, their rtl checks pass and the base top's slack check passes; their
whole sign-off has not been run again ("Whole sign-off runs of the frozen
RTL", section 10).

## Release 1.0

Release 1.0 is commit `49cdd84`, tagged `v1.0`. It delivers, for each revision,
the GDS, netlists, LEF abstracts, Liberty views at SS, TT and FF in mode
`func`, sign-off SPEF and each mode's SDC of the slice and both
partitions, written by `make handoff` into `build/handoff/base` and `build/handoff/classrun`, and
`doc/integration.rst`. The base revision is signed off. The class-run
revision passes sign-off at every level and is not signed off as a whole,
because its lane utilization target is missed; the open items above apply
to both.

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
| `rtl/` | SystemVerilog of the three levels, wrappers for SRAMs, clock gates and synchronizers, and simulation models of the two SRAMs; the base revision's RTL, frozen at `dd2edae` but for the declaration of the ingress's flow-table counters (`02cde66`, proved equal) |
| `eco/` | the class-run revision's RTL patch and its bench and reference model patch |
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
| `make equiv-netlists-LEVEL GOLDEN=FILE NETLIST=FILE` | equivalence of two netlists of a level, register by register |
| `make classrun-module-equiv` | the class-run modules rewritten for area after release 1.0, proved equal to that release's patched RTL |
| `make modules-LEVEL`, `make area-attribution` | cell area by RTL module, and the class-run lane's added registers and placement increment by kind (`runs/classrun_runs.rst` section 6) |
| `make scan-sim-LEVEL`, `make xcheck`, `make flat-timing`, `make targets`, `make idle-power` | the project's own checks of what sign-off does not measure (`runs/own_checks.rst`) |
| `make model` | both protocol models (needs the Debian package `rumur`) |
| `make layouts` | every level of both revisions to GDS: the partitions, their views, then the tops |
| `make signoff` | both revisions' layouts, the six sign-off runs (the four partition runs side by side, then both tops) and both revisions' own checks, with a summary of every failure; sign-off reports go to `build/signoff/LEVEL` and `build/signoff/classrun/LEVEL` |
| `make classrun-src` | the class-run revision's sources: the frozen RTL, bench and design files with the patches of `eco/` applied, under `build/classrun/src/` |
| `make classrun-layouts`, `make classrun-STAGE-pps_lane`, `classrun-STAGE-pps_slice` | the class-run lane and top to GDS in `build/classrun/`, on the base context partition |
| `make classrun-CHECK` | an own check of the class-run revision, for example `classrun-flat-timing` |
| `make handoff` (`handoff-base`, `handoff-classrun`) | the views chip integration takes, per revision under `build/handoff/REV/`: GDS, netlist, LEF, sign-off's SPEF at SS, TT and FF, Liberty at SS, TT and FF in modes `func` (`LEVEL_CORNER.lib`) and `shift` (`LEVEL_shift_CORNER.lib`), and each mode's SDC as the timer reads it, for every level, with `MANIFEST.csv`; it fails on an input that is missing or is not the file sign-off read, and on a partition database that is not the one its func views came from |
| `signoff run signoff/LEVEL.toml` | sign-off of a level |

The test command is `bash .ci/run`. It runs the targets of `make ci` side by
side: `signoff run --only lock,design,bench,mutants,coverage` at every level, the lane
flow through placement with its gate, the equivalence check of the placed
lane netlist against the RTL, `signoff run --early` at every level, and the
floorplan check, and for the class-run lane the proof of its rewritten
select module and `signoff run --only lock,design,bench` on the patched
sources. It ends with a count of passed
and failed steps.
