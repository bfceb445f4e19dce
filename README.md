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

The picture shows the placed slice of top run R7 (`runs/review_runs.rst`),
with the lanes and the context partition as their placed abstracts; the
ingress is green, the feeds magenta, the egress yellow and the register
port cyan.

## Status

Every level is at full size and has been built from RTL to GDS in one clean
build folder, then run through a whole `signoff run` in both modes (`func`
and `shift`). Every level is signed off: SIGNOFF PASS for `pps_lane`,
`pps_ctx` and `pps_slice`, the top's with the partitions' reports current,
and the project's own checks pass (`make targets`, `make flat-timing`,
`make idle-power`, the scan and four-state runs). The RTL is frozen at
commit `dd2edae`. Figures come from one build of the layouts (partitions
from commit `b28d55d`, the top from `7b3dc63`, whose layout inputs are those
of the head, rebuilt identical at `c1abf44`) and from the whole sign-off runs
of commit `64c3c8c`, whose bench has the `flow_affinity` run, named in each
row; figures at placement rest on ideal clocks and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +39.1 ps, hold +7.7 ps, IR 0.67%, 33.5 mW | `runs/signoff_runs.rst` |
| Context partition, whole sign-off | SIGNOFF PASS | PASS: setup +20.4 ps, hold +7.1 ps, IR 0.22%, 36.2 mW | `runs/signoff_runs.rst` |
| Top, whole sign-off | SIGNOFF PASS | PASS: setup +4.3 ps, hold +6.7 ps, IR 1.63% VDD and 1.83% VSS, 182.2 mW (fourth run; the third failed on a stale lane report) | `runs/signoff_runs.rst` |
| Throughput, workload run with event bursts | at least 16.0 bytes a cycle | 16.000 | sign-off bench, `+test=workload` |
| Throughput, bursts of 128 events a lane | at least 16.0 bytes a cycle | 16.000 | `+test=event_burst` |
| Grammar loop at placement | +60 ps or better | +114.8 ps (+40.0 ps after routing) | `runs/review_runs.rst` |
| Lane utilization | 43% | 43.3% | `make check-floorplan-pps_lane` |
| Context utilization | 46% | 46.3% | `runs/partition_place.rst` |
| Channels | 12 um or less | 12.0 um widest | `make check-floorplan-pps_slice` |
| Coverage, lines and branches | 90% at every level | lane 100% and 99.3%, context 100% and 100%, top 100% and 99.2% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | lane 28 and 19, context 27 and 20, top 27 and 16 | sign-off mutants |
| Static drop, top | 2% a rail | 1.63% VDD, 1.83% VSS | sign-off ir, `runs/signoff_runs.rst` |
| Static drop, levels added | 3% a rail | 2.30% VDD, 2.49% VSS (top and the larger partition drop) | `make targets` |
| SLVT share | 35% or less | lane 2.9%, context 4.6%, top 15.4%, slice 5.0% | `make targets` |
| Clock-gated flops | 95% or more | lane 99.9%, context 99.9%, top 97.9%, slice 99.7% | `make targets` |
| Idle power | 15% of full load or less | 5.6% (2.80 mW against 49.85 mW) | `make idle-power`, `make targets` |
| Flat timing across the levels | setup and hold met | setup +3.6 ps (SS), hold +6.7 ps (FF), both modes | `make flat-timing` |
| Scan shift through every chain | every chain intact | PASS at every level on the final netlists | `make scan-sim-LEVEL` |
| Four-state reset check | no control output unknown | PASS on the RTL and the final netlists | `make xcheck`, `make xcheck-final` |

Open items stand in `signoff/pending` with their figures; none is open at
present. The following gaps are known and not yet closed:

- No bench run pulses `rst_n` low for fewer than about four edges of `clk`.
- The slice's control mutant 91 frees entry 3 of lane 3's flow table at its
  flow's first retire. The `flow_affinity` run catches the same fault when
  every entry of every lane has it, but puts its flow in entry 0 or 1, so
  the mutant survives until the run sweeps every entry (`runs/signoff_runs.rst`, section 4). The
  control draw passes at 16 of 20.
- Flat timing judges the paths between registers and macros. Port paths are
  left to each level's own sign-off run (`runs/own_checks.rst`, section 6).
- Global routing of the context partition and of the top ends with one gcell
  edge one track over its adjusted capacity, with free tracks on it.
  Detailed routing and DRC are clean.

The RTL was frozen at commit `dd2edae`, once the runs above had called for
their last changes and coverage passed at every level. From here an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The class-run revision has not been started.

## Outlines

The outlines below are those of the frozen RTL, as built.

| Level | Die (um) | Die (um2) | Core (um) | Core (um2) |
|---|---|---|---|---|
| `pps_lane` | 126.144 x 103.680 | 13,078.6 | 121.824 x 101.520 | 12,367.6 |
| `pps_ctx` | 264.288 x 127.170 | 33,609.5 | 259.956 x 125.010 | 32,497.1 |
| `pps_slice` | 287.712 x 367.200 | 105,647.8 | 285.552 x 365.040 | 104,237.9 |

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
| `make signoff` | `make layouts`, a whole sign-off run of each level, then the scan, four-state, flat timing, idle power and target checks, with a summary of every failure |
| `signoff run signoff/LEVEL.toml` | sign-off of a level |

The test command is `bash .ci/run`. It runs the targets of `make ci` side by
side: `signoff run --only lock,design,bench,mutants,coverage` at every level, the lane
flow through placement with its gate, the equivalence check of the placed
lane netlist against the RTL, `signoff run --early` at every level, and the
floorplan check, and it ends with a count of passed and failed steps.
