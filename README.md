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

The picture shows the placed base slice of the clean run at `cdd90d4`,
with the lanes and the context partition as their placed abstracts; the
ingress is green, the feeds magenta, the egress yellow and the register
port cyan.

## Status

Release 1.2 (tag `v1.2`, commit `0470a5e`) delivers two revisions on
the same die, pins and supply grid: the base revision (literal tokens, 32
grammar states) and the class-run revision (four class-run tokens a lane,
36 states), whose RTL and bench are patches in `eco/`. Against release 1.1
the lanes carry their packet-end markers as a count on their event items,
so that the result port no longer idles behind markers when the four
lanes' event bursts arrive together (bench run `shared_burst`), and the
documents state the register port reset's clock limit.

One `make signoff SIGNOFF_JOBS=14` in a fresh clone at `ecaa6b0` (the
code of `0470a5e`), with an empty build folder and an empty home folder,
built both revisions to GDS and ran all six sign-off configurations and
both revisions' own checks in 1 h 43 min (`runs/signoff_runs.rst` section
13.5). Its final DEFs and figures are byte for byte and figure for figure
those of the two runs that the records describe in detail: the clean run
at `cdd90d4`, where the base revision passed and the class-run lane failed
sign-off's clock check (port registers' clocks 52.6 ps from their mean,
against 44.4 ps), and the class-run lane and top rebuilt at `c785f22`
with the class-run lane's free clock tree balanced to its gated one
(`runs/signoff_runs.rst` section 13, `runs/classrun_runs.rst` section 9).
A third clean run, in the project's workspace at `c9b3544` on a new
machine, where the lock check applies, gave SIGNOFF PASS at all six levels
with LOCK passed, the same `runs/signoff.csv` and the same own-check
figures in 1 h 34 min (`runs/signoff_runs.rst` section 13.6).

- **Base revision: signed off.** SIGNOFF PASS at `pps_lane`, `pps_ctx` and
  `pps_slice`, with the locked die area goals judged, and every own check
  passes.
- **Class-run revision: SIGNOFF PASS at every level, one target open.** Its
  lane places at 49.7% of the core against the about 47% that the
  specification expects (45.5% to 48.5% judged), so the floorplan check
  misses and the revision is not signed off as a whole (`signoff/pending`,
  `classrun_lane_utilization`). Every other own check passes.

| Target | Limit | Base | Class-run | Source |
|---|---|---|---|---|
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +53.2 ps, hold +4.4 ps, IR 0.71% VDD and 0.64% VSS, 33.42 mW | PASS: setup +40.3 ps, hold +8.3 ps, IR 0.71% and 0.64%, 33.00 mW | sign-off reports |
| Context partition, whole sign-off | SIGNOFF PASS | PASS: setup +6.1 ps, hold +5.0 ps, IR 0.31% and 0.34%, 36.18 mW | PASS with the revision's bench, same layout: 36.54 mW | sign-off reports |
| Top, whole sign-off | SIGNOFF PASS | PASS: setup +35.0 ps, hold +8.3 ps, IR 1.68% and 1.64%, 181.2 mW, DRC and LVS clean | PASS: setup +29.7 ps, hold +9.9 ps, IR 1.66% and 1.62%, 179.9 mW, DRC and LVS clean | sign-off reports |
| Frozen outline, pins and pin order | unchanged from the base | the base | 0 changes at lane and top | sign-off `frozen` |
| Die area goals | lane 12,948 to 13,209, context 33,273 to 33,946, slice 104,591 to 106,704 um2 | 13,069, 33,603 and 105,860 um2 | the same outlines | sign-off goals |
| Lane aspect ratio | 1.27 to 1.33 | 1.302 | 1.302 | `make check-floorplan-pps_lane` |
| Lane utilization | 43% base, about 47% class-run (45.5% to 48.5%) | 43.3% | **49.7%, missed** | `make check-floorplan-pps_lane`, `make classrun-check-floorplan-pps_lane` |
| Context utilization | 46% | 46.7% | the same layout | `make check-floorplan-pps_ctx` |
| Channels | 12 um or less | 12.0 um widest | the same die | `make check-floorplan-pps_slice` |
| Global route overflow | none | 0 at every level | 0 at every level | `runs/outline_runs.rst`, `runs/classrun_runs.rst` |
| Grammar loop | +60 ps or better at placement | +139.2 ps placed, +65.4 ps after the ECO | +116.4 ps placed, +41.1 ps after the ECO | `runs/signoff_runs.rst`, `runs/classrun_runs.rst` |
| Cells against the plan | about 116,000 planned | 124,978 synthesized, 174,347 placed | 147,111 synthesized, 200,485 placed | `doc/spec.rst` section 2, `scripts/cell_counts.py` |
| Throughput, workload, `event_burst` and `shared_burst` | at least 16.0 bytes a cycle | 16.000, 16.000, 16.000 | 16.000, 16.000, 16.000 | sign-off bench figures |
| Coverage, lines and branches | 90% at every level | lane 100% and 99.3%, context 100% and 100%, top 100% and 99.2% | lane 100% and 99.5%, context 100% and 100%, top 100% and 99.4% | sign-off coverage |
| Mutants, all and control draws | 85% and 70% | lane 28/30 and 20/20, context 27/30 and 20/20, top 27/30 and 18/20 | lane 28/30 and 20/20, context 29/30 and 20/20, top 28/30 and 17/20 | sign-off mutants |
| Static drop, levels added | 3% a rail | 2.39% VDD, 2.28% VSS | 2.37% VDD, 2.26% VSS | `make targets` |
| SLVT share | 35% or less | lane 4.3%, context 7.3%, top 18.3%, slice 6.8% | lane 5.3%, top 17.0%, slice 7.0% | `make targets` |
| Clock-gated flops | 95% or more | lane 99.9%, context 99.9%, top 97.9%, slice 99.7% | lane 99.9%, slice 99.7% | `make targets` |
| Idle power | 15% of full load or less | 5.5% (2.713 of 48.93 mW) | 5.7% (2.680 of 46.78 mW) | `make idle-power`, `make targets` |
| Flat timing, port paths judged | setup and hold met | setup +28.4 ps (SS), hold +6.6 ps (FF) | setup +17.4 ps, hold +6.8 ps | `make flat-timing` |
| Scan shift through every chain | every chain intact | PASS at every level | PASS at every level | `make scan-sim-LEVEL` |
| Four-state reset check | no control output unknown | PASS | PASS | `make xcheck-final` |
| CI | about 20 minutes | 10 passed, 0 failed in 9.8 minutes at `c9b3544` (code of `0470a5e`) in a fresh clone with an empty home folder on the new machine, both revisions' steps included; 23.6 minutes at `4d97f8e` on the earlier machine | | `bash .ci/run` |

The lock check had nothing to compare in the clones, which lie outside
the project's workspace; it passed at every level in the workspace run at
`c9b3544`. Figures at placement rest on ideal clocks and are
estimates. `make handoff` after the workspace run wrote both revisions'
hand-off sets (42 files each) with manifests that name the clean commit
`2c33e9b`.

The `make classrun-…` targets run the same checks on the class-run
revision's build folder.

## Open items and known gaps

- **Class-run lane utilization.** 49.7% of the core against about 47%
  (45.5% to 48.5% judged), the best figure after three attempts, and the
  packet-end marker count leaves it there (run CL10). The third attempt
  went at the RTL's added area: the class-run lane's clock gates take up
  to 24 registers each, and the select stage decodes each class's bounds
  once for short runs, proved equal to release 1.0's module (`make
  classrun-module-equiv`). The load path's boundary round (a full grammar
  round, about 90 um2 in synthesis) and the carried packet's boundary
  decision at the head of the select loop (about 60 um2) are the largest
  parts left, and removing either changes the scan core's architecture and
  the boundary token's timing that the specification fixes
  (`runs/classrun_runs.rst` sections 6, 7 and 9).
- **Class-run lane clock tree.** Its input port registers, on the free
  clock ahead of the root gate, saw the clock 52.6 ps before the mean of
  its port registers at SS. Its flow now puts two delay buffers at the
  root of the free tree (`flow/common/free_tree_balance.tcl`, set in
  `mk/classrun.mk`), which leaves 12.9 ps. The base lane, at 25.3 ps,
  leaves the setting off.
- **Mutant survivors.** Base: lane 3 and 15, context 1, 16 and 29, top 24,
  25, 31, 94 and 107. Class-run: lane 3 and 16, context 16, top 25, 26, 94,
  106 and 107. The top's 24, 25 and 94 (class-run 25, 26 and 94) only hold
  a clock gate open or reload a drain counter, and 31 only adds a save of a
  closed flow; bench probes caught them, but sign-off refuses a bench that
  binds inside the design (`runs/signoff_runs.rst` section 7). A reset root
  with no stretch passes `short_reset`, and the specification sets no
  minimum stretch (107, class-run 106). The class-run top's 107 writes a
  context that the scan core never reads while the previous one is
  carried, which a scratch monitor confirmed at 2,058 loads in release 1.1,
  and the equivalence checker gave no valid proof
  (`runs/classrun_runs.rst` section 5). The lanes' 3 only makes the event
  queue's issue limit one word more cautious.
- **Seed 8.** The `core_reset`, `power_up` and `registers` entries fail on
  seed 8, and sign-off runs them on their own seeds, where they pass. A run
  of `+test=core_reset +seed=8` on the base RTL reports 2 events at the
  core reset against 264 on seed 9, and its one error is the bench's own
  rule that every lane reports an event after the reset with full lanes
  ("no event from lane 0"). No event disagrees with the reference model,
  so the likely cause is the random token table of that seed, which gives
  lane 0 no event. The bench was not changed for it in this release.
- **Register port reset clock limit.** The outcome of a register port
  reset holds only with a `reg_clk` period of at least twice the `clk`
  period (specification section 4.2), a count from the crossing wires'
  bound and the synchronizers. The bench runs the register port at the
  rated 5.0 ns, and no run here has cut accesses with a faster `reg_clk`.
- **Small margins.** The lane's worst hold path is the input port
  `in_bytes[3]` into its pin register at FF (+4.4 ps after the 8 ps
  uncertainty), the context partition's worst setup path (+6.1 ps) is a
  port path through five hold buffers, and the other hold margins are 5
  to 10 ps.
- **Estimates.** The SRAMs have no layout and typical timing views only, so
  their timing, power and IR are estimates; the kit has no LVS deck and no
  antenna rules. Scan capture is neither timed nor simulated.
- **Hand-off views.** Every level's Liberty is written in modes `func` and
  `shift` at SS, TT and FF. No chip-level timing run has read the shift
  views. The views leave out the constraints' `-to` exceptions, and the
  routed database is not in sign-off's record, so the hand-off checks the
  files that sign-off read.
- **Flow-table counters.** The equivalence checker's proof of the
  synthesized top against the RTL still ends undecided. The top's rtl
  check proves every register of both tops (3,846 of 3,846 in this
  release), and the resynthesized top was proved equal to release 1.0's
  synthesis (`runs/signoff_runs.rst` section 10).

## Release 1.2

Release 1.2 is commit `0470a5e`, tagged `v1.2`; the commits after it hold
its run records, pictures and documents. Against release 1.1:

- **Packet-end markers ride on the lanes' items.** A lane keeps waiting
  markers in a 4-bit count and sends them with its next event item (event
  bits 23:20 at the lane port, 0 on `rs_data`); it sends an item of
  markers alone only when 15 wait and another packet ends or when nothing
  else is on its way. The egress counts an item's markers at the head of
  its skid buffer. The bench's new run `shared_burst` (eight flows whose
  event bursts reach the four lanes together, within the throughput
  condition) carried 15.354 bytes a cycle before and 16.000 after, in both
  revisions (specification sections 7.2 and 12.1, interface section 2.3,
  review row R28).
- **Documents.** The specification derives the rates of packets longer
  than a lane holds from 1,856 bytes (7.3 bytes a cycle for 4,096-byte
  packets, 5.0 for 9,000), states when a packet retires and starts and
  when STATUS counts it, and derives the register port reset's clock
  limit; the interface and the integration datasheet state the limit and
  when `reg_clk` may stop.
- **Flow.** The lane's flow buffers its `scan_in` ports before the clock
  tree, the class-run lane's flow balances its free clock tree to the gated
  one, and the scan shift check follows up to 32 buffers between chain
  elements. The context partition's layout is that of release 1.0.

| Level | Release 1.1 setup, hold | Release 1.2 setup, hold | Release 1.2 power |
|---|---|---|---|
| base lane | +57.5 ps, +9.1 ps | +53.2 ps, +4.4 ps | 33.42 mW |
| base top | +21.9 ps, +10.1 ps | +35.0 ps, +8.3 ps | 181.17 mW |
| class-run lane | +35.5 ps, +8.4 ps | +40.3 ps, +8.3 ps | 33.00 mW |
| class-run top | +32.7 ps, +10.2 ps | +29.7 ps, +9.9 ps | 179.89 mW |

No ECO script or metal change of an earlier layout stands in the tree:
the flow's ECO stage (`flow/common/eco.tcl`, `flow/pps_slice/eco.tcl`)
repairs each new routed database and names no instance of an old one.

## Release 1.1

Release 1.1 is commit `7c79c5a`, tagged `v1.1`; the commits after it hold
its run records, pictures and documents. Against release 1.0 it brings the
class-run lane's third utilization attempt (section 7 of
`runs/classrun_runs.rst`), the ingress's flow-table counters declared so
that the top's rtl check pairs them by name (no `[[retimed]]` entry), Liberty
views in mode `shift` in the hand-off, and the class-run bench's
`classrun_held_beat` run in every class-run sign-off. `make layouts` in two
fresh checkouts in different folders gave byte-identical DEF, netlists,
views and LEF at every level (`runs/signoff_runs.rst` section 11), so the
layouts do not depend on the checkout's folder. The base lane and context
partition are those of release 1.0, and the class-run context partition
is the base one.

| Class-run lane | Release 1.0 | Release 1.1 |
|---|---|---|
| cells, synthesis | 30,087 | 29,396 |
| registers | 6,946 | 6,946 |
| clock gates | 1,239 | 439 |
| cell area, synthesis with SRAMs | 5,553.8 um2 | 5,356.6 um2 |
| utilization, placed | 51.4% | 49.7% |
| `grammar_loop`, placed and after the ECO | +108.1 ps, +41.7 ps | +108.0 ps, +24.4 ps |
| setup and hold after the ECO | +47.4 ps, +9.1 ps | +35.5 ps, +8.4 ps |

## Release 1.0

Release 1.0 is commit `49cdd84`, tagged `v1.0`. It delivered, for each
revision, the GDS, netlists, LEF abstracts, Liberty views at SS, TT and FF
in mode `func`, sign-off SPEF and each mode's SDC of the slice and both
partitions, and `doc/integration.rst`, with the class-run lane at 51.4%.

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
| `rtl/` | SystemVerilog of the three levels, wrappers for SRAMs, clock gates and synchronizers, and simulation models of the two SRAMs; the base revision's RTL, whose function changed since `dd2edae` only in the lanes' packet-end marker count and the egress that reads it (`c545373`) |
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
