=======================================
Whole sign-off runs of the frozen RTL
=======================================

1. Runs
=======

Every level was built from a clean build folder (lanes of run L5, the
context partition as in run C3, the top of run R7 with the port-buffer ECO)
and run through ``signoff run signoff/LEVEL.toml --record`` whole, which
covers both modes, ``func`` and ``shift``, at SS, TT and FF. The partitions'
runs used 7 and 6 jobs side by side, the top's 10. The lines below are
excerpts of each report (``build/signoff/LEVEL/report.json``).

2. Lane
=======

The lane passed on its first run of this RTL, in 40 minutes.

.. code-block:: text

   pass  slack     setup/func/SS: 0.039095 ns (at least 0), u_input.cfg_addr_q[7]$_DFFE_PP_/QN to u_scan.u_tables.staged_store_q[30]$_DFFE_PP_/D
   pass  slack     hold/func/SS: 0.007686 ns (at least 0), rst_n to u_input.reset_n$_DFF_P_/D
   pass  slack     hold/func/FF: 0.009325 ns (at least 0), u_scan.u_tables.unexpected_en_q$_DFFE_PP_/QN to u_scan.u_tables.state_start_q[27]$_DFFE_PP_/SI
   pass  slack     setup/shift/SS: 3.2519 ns (at least 0), scan_in[2] to u_context.copy_context[368]$_DFFE_PP_/SI
   pass  clocks    port_skew/func/SS/clk: 0.018732 ns (at most 0.04444), u_input.in_data_q[60]$_DFFE_PP_/CLK at 0.2778, mean 0.2965; 0 of 512 port registers over
   pass  clocks    slew/func/TT: 24.416 ps (at most 60), u_scan.u_tables.follow_q[8][24]$_DFFE_PP_/CLK; 0 of 6026 pins over
   pass  coverage  lines: 100 % (at least 90), 733 of 733 covered
   pass  coverage  branches: 99.317 % (at least 90), 291 of 293 covered
   pass  mutants   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass  mutants   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   pass  power     total: 33.51 mW on the run test=workload, mode func, corner TT
   pass  ir        drop/VDD: 0.67229 % (at most 1), 4.71 mV at u_buffer.u_buffer_hi.u_sram (6.34, 85.968)
   pass  ir        drop/VSS: 0.665 % (at most 1), 4.66 mV at u_buffer.u_buffer_hi.u_sram (6.34, 85.584)
   pass  drc       deck: ran 258 rules
   pass  lvs       opens: 0 of 28100 nets open
   SIGNOFF PASS pps_lane-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Gate-level runs of every bench entry passed on the synthesized and the final
netlist from three random starts and from all ones. The two uncovered
branches are the table read's unowned arm in ``pps_lane_config`` and the
history clamp's upper arm in ``pps_lane_scan_select``.

3. Context partition
====================

The context partition's first run of this bench failed on mutants alone, 24
of 30 (bar 26). The ``ctx_sweep`` run, which saves and loads contexts with
all seven history bytes and a count of 7 on every lane and bank and lets
four lanes contend for one bank, caught three of the six survivors. The
other three cannot show at the slice's pins: two flip bits 99 and 108 of the
reserved run-counter field, which the lanes neither read nor save, and one
changes the response data only while its valid is low. The slice's
gate-level runs from random starts then tripped the partition's queue
assertion at the first edge, before any reset, and both of its assertions now
start after the first reset (the netlist is unchanged). The second run
passed, in 45 minutes.

.. code-block:: text

   pass  slack     setup/func/SS: 0.020421 ns (at least 0), ctx1_req_valid to clockgate$_928/ENA
   pass  slack     hold/func/FF: 0.00714 ns (at least 0), g_lane[3].u_queue.in_data[70]$_DFFE_PP_/QN to g_lane[3].u_queue.entry_data[1][70]$_DFFE_PP_/D
   pass  slack     setup/shift/SS: 3.2093 ns (at least 0), ctx1_req_valid to clockgate$_928/ENA
   pass  clocks    port_skew/func/SS/clk: 0.026156 ns (at most 0.04444), g_lane[0].u_queue.in_valid$_DFF_P_/CLK at 0.3185, mean 0.3447; 0 of 1088 port registers over
   pass  coverage  lines: 100 % (at least 90), 132 of 132 covered
   pass  coverage  branches: 100 % (at least 90), 46 of 46 covered
   pass  mutants   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   pass  mutants   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   pass  power     total: 36.16 mW on the run test=workload, mode func, corner TT
   pass  ir        drop/VDD: 0.20643 % (at most 1), 1.44 mV at clkbuf_leaf_1_clk (57.888, 20.25)
   pass  ir        drop/VSS: 0.21814 % (at most 1), 1.53 mV at clkbuf_leaf_1_clk (57.888, 20.52)
   pass  lvs       opens: 0 of 25334 nets open
   SIGNOFF PASS pps_ctx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

4. Top
======

The top's first whole run, on top run R7 with the port buffer that the
ECO now puts back on ``rg_req``, took 84 minutes, most of it in the DRC
deck's 215 windows. Every check of layout, timing, crossings, coverage and
bench passed; four did not.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 634 s
   PASS  crossings    9 of 9 items passed, 646 s
   PASS  coverage     3 of 3 items passed, 667 s
   FAIL  gatesim      0 of 24 items passed, 1035 s
           fail synth/test=workload: fails from seed1: %Error: pps_ctx_queue.sv:106: Assertion failed in pps_tb.dut.u_u_ctx.g_lane[1].u_queue.queue_overflow
   FAIL  ir           0 of 2 items passed, 1623 s
           fail drop/VDD: 2.0656 % (at most 2), 14.5 mV at u_ctx (143.802, 185.037)
           fail drop/VSS: 2.4096 % (at most 2), 16.9 mV at u_lane2 (74.736, 63.207)
   PASS  clocks       16 of 16 items passed, 1768 s
   PASS  lvs          7 of 7 items passed, 2288 s
   OPEN  mutants      1 of 2 items passed, 3089 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5062 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pps_ctx: build/signoff/pps_ctx/report.json says FAIL
   SIGNOFF FAIL pps_slice-base (not signed off): 25 passed; failed: gatesim, ir, levels; open: mutants

Each miss has been mended since. The context partition's assertions tripped
in the gate-level runs from random starts before any reset and now start
after the first one (section 3), and that partition passed its second run.
The drop came from one feed point for each bump: each bump now lands as a 16
um pad on every strap of its net under it, and ``signoff run --only
power,ir`` on the same layout gave 1.08% on VDD and 1.83% on VSS. The
``egress_edges`` run catches two of the six surviving mutants (an event's
offset bit 13 through a full skid buffer, and the egress left out of a core
reset), which gives 26 of 30 on the same draw. Of the other four, two only
hold a clock gate open, one loses lane 0's ``in_flow_end``, which only adds a
save of a closed flow that nothing within the interface reads again, and one
changes a constant of lane 2's history limit.

The top's second whole run, at commit ``7e722c0`` on the same layout,
passed every check up to mutants and was stopped with the machine before
DRC, LVS and the partitions' status had ended. Its third, at ``c1abf44``,
ended with one miss:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail pps_lane: build/signoff/pps_lane/report.json says PASS, but changed since: rtl/pps_ctx_queue.sv, rtl/pps_ctx_response.sv
   SIGNOFF FAIL pps_slice-base (not signed off): 28 passed; failed: levels

The lane's bench holds the rest of the slice as RTL, so the context
partition's assertion change of section 3 made the lane's report stale,
although the lane's own RTL, netlist and layout are unchanged. The lane was
run again whole at ``c1abf44`` (SIGNOFF PASS in 26 minutes at 14 jobs, with
the figures of section 2), and the top's fourth run, at the same commit and
on the same layout, passed every check in 74 minutes:

.. code-block:: text

   pass  slack     setup/func/SS: 0.004334 ns (at least 0), u_ingress.flow_slot[2][5][4]$_DFFE_PP_/QN to u_ingress.queue[1][43]$_DFFE_PP_/D
   pass  slack     hold/func/SS: 0.025191 ns (at least 0), u_regs.lane_idle_q[1]$_DFF_P_/QN to u_regs.lane_idle_q[3]$_DFF_P_/SI
   pass  slack     hold/func/FF: 0.006709 ns (at least 0), u_ingress.queue[0][137]$_DFFE_PP_/QN to u_ingress.flow_slot[1][3][7]$_DFFE_PP_/SI
   pass  slack     setup/shift/SS: 4.6391 ns (at least 0), scan_in[2] to u_lane0/scan_in[2]
   pass  clocks    port_skew/func/SS/clk: 0.024602 ns (at most 0.04444), u_ingress.pl_ready$_DFF_P_/CLK at 0.5039, mean 0.4793; 0 of 225 port registers over
   pass  clocks    port_skew/func/SS/reg_clk: 0.0021069 ns (at most 0.25), u_regport.hold_address[5]$_DFFE_PP_/CLK at 0.1495, mean 0.1517; 0 of 80 port registers over
   pass  clocks    slew/func/TT: 25.451 ps (at most 60), u_ingress.queue[2][64]$_DFFE_PP_/CLK; 0 of 3837 pins over
   pass  coverage  lines: 100 % (at least 90), 1290 of 1290 covered
   pass  coverage  branches: 99.237 % (at least 90), 520 of 524 covered
   pass  mutants   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   pass  mutants   control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
   pass  power     total: 182.2 mW on the run test=workload, mode func, corner TT
   pass  ir        drop/VDD: 1.6256 % (at most 2), 11.4 mV at u_ctx (143.802, 185.037)
   pass  ir        drop/VSS: 1.8277 % (at most 2), 12.8 mV at u_lane0 (74.736, 311.553)
   pass  drc       deck: ran 258 rules
   pass  lvs       opens: 0 of 25355 nets open
   pass  levels    pps_lane: build/signoff/pps_lane/report.json says PASS
   pass  levels    pps_ctx: build/signoff/pps_ctx/report.json says PASS
   SIGNOFF PASS pps_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every bench entry passed on the RTL and, from three random starts and from
all ones, on the synthesized and the final netlists. The static drop on VDD
reads 1.63% here, at the context partition, against 1.08% in the earlier
``--only power,ir`` run on the same layout and feed points. That run was made
while the context partition's own run was being repeated, so the partition
counted only its Liberty and macro power (146 mW for the slice against
182.2 mW here), as the run's note said. The four uncovered branches are the two of the
lane listed in section 2 and the ``test_mode`` arms of the top's two reset
selects, which pass ``rst_n`` and ``reg_rst_n`` around their synchronizers
in test mode and which the functional bench never takes.

Of the 30 mutants of the slice's whole draw, 27 were caught and three
survived: two that only hold a clock gate open (the top's root gate enable
with its reset terms inverted, and lane 3's root gate forced into test
enable), and lane 0's ``in_flow_end`` lost at its input register, which only
adds a save of a closed flow that nothing within the interface reads again.
The control draw caught 16 of 20, with two proved equivalent and these four
survivors:

============ ================================================================ ==========================
Mutant       Change                                                           Seen at the pins
============ ================================================================ ==========================
91           lane 3's flow-table entry 3 is freed at its flow's first retire, yes, not caught yet
             while more of its packets are in flight there
93           the event packing register loads in every cycle                  no, it is written only
                                                                              with its valid
94           lane 1's scan drain counter reloads in every cycle               no, it only keeps the
                                                                              scan core's clock on
107          the reset stretch runs 5, 4, 1 instead of 5 to 1                 no, release stays within
                                                                              the specified 8 cycles
============ ================================================================ ==========================

Mutant 91 sends a flow's next packet to another lane while its earlier
packets are still in flight, so that packet can start from a stale context.
The ``flow_affinity`` run was added for it: a flow A shares a lane with a
second flow, A's first packet retires while two more are in flight behind
the other flow, and A's fourth and fifth packets must follow A to its lane
with the events of the reference model. The run fails on a copy of the RTL
in which every entry of every lane's table is freed at its flow's first
retire, on seeds 1 to 6, and passes on the RTL on seeds 1 to 8. The draw's
mutant, read from the mutated netlist, changes only one entry of lane 3, and
the run puts A in entry 0 or 1 of its lane, so mutant 91 still survived the
runs of section 5. (This record first named that entry 3; the mutated term
compares the retiring flow with 4, so it is entry 4, as section 6 shows.) A sweep of A over every entry of every lane's table is
the next change to the bench.

5. Runs with the flow_affinity run
==================================

The bench's new run changes the files that every level's bench reads, so
each level was run whole again at commit ``64c3c8c`` on the same layouts.
All three passed with the figures given above. The lane and the context
partition ran side by side at 7 jobs each (35 and 32 minutes), the top then at
14 jobs (58 minutes).

.. code-block:: text

   SIGNOFF PASS pps_lane-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pps_ctx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pps_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


6. Clean runs of the re-outlined layouts
========================================

With the lane outlined at 1.302:1, ``make signoff SIGNOFF_JOBS=14`` was run
from a fresh clone with an empty build folder and an empty HOME, at commit
``1270f3b``. It built every level to GDS (layouts L6, C6 and R8 in
``outline_runs.rst``) in 851 s and ran the two partitions side by side on 7
jobs each, in 2,796 s. Both passed, with the die area goals judged:

.. code-block:: text

   pass  slack     setup/func/SS: 0.057493 ns (at least 0), in_valid to clockgate$_1016/ENA
   pass  slack     hold/func/SS: 0.009114 ns (at least 0), cfg_addr[10] to u_input.cfg_addr_q[10]$_DFFE_PP_/D
   pass  ir        drop/VDD: 0.70614 % (at most 1), 4.94 mV at u_events.u_event_ram.u_sram (124.124, 82.464)
   pass  goals     die_area_um2/max: 13069 (at most 13209)
   SIGNOFF PASS pps_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass  slack     setup/func/SS: 0.006099 ns (at least 0), ctx2_req_data[74] to g_lane[2].u_queue.in_data[74]$_DFFE_PP_/D
   pass  slack     hold/func/FF: 0.004987 ns (at least 0), g_lane[3].u_queue.in_slot[2]$_DFFE_PP_/QN to g_lane[3].u_queue.entry_slot[3][2]$_DFFE_PP_/D
   pass  ir        drop/VSS: 0.338 % (at most 1), 2.37 mV at clkbuf_leaf_0_clk (47.142, 63.18)
   pass  goals     die_area_um2/max: 33603 (at most 33946)
   SIGNOFF PASS pps_ctx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The context partition's worst setup path is the port path of
``outline_runs.rst`` section 2, with five hold buffers behind the input
buffer. The top's run failed on electrical alone, among the checks that had
ended when it was stopped at 1,779 s (DRC, LVS, levels and goals had not
ended):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 199 s
        fail slew/func/SS: 39 pins over; worst u_feed2.in_slot[3]$_DFFE_PP_/SE 0.3345 ns (at most 0.32)
        fail slew/shift/SS: 39 pins over; worst u_feed2.in_slot[3]$_DFFE_PP_/SE 0.3345 ns (at most 0.32)

The pins are the scan enables of one feed's registers. The top's ECO ran
``repair_design`` under the functional mode's case analysis, in which the
scan enable tree is a constant net, so that tree was never repaired after
routing. The partitions' ECO already frees ``scan_en`` and ``test_mode``
for it, and the top's now does the same (commit ``459d8f0``). The same top
built in the working build folder had passed electrical, and its placement
differs from the clean clone's from the first placement on, with the same
floorplan and inputs. The flow repeats exactly in one folder, so the
placement is taken to depend on the checkout's path, which was not looked
into further.

The bench changes of commits ``41ec32e`` to ``02fe167`` (section 7) change
every level's bench, so the clean clone was brought to commit ``654dde3``
and ``make signoff`` was run again in it. The layout step kept the
partitions, whose inputs had not changed, and redid the top from its ECO.

7. Bench changes for the survivors
==================================

Four changes to the bench answered the survivors of section 4 and the short
reset, and two of them were taken out again, as given below. The entry list
stays at twelve.

- ``flow_affinity`` now sweeps flow A over every flow-table entry 0 to 7 of
  every lane (32 trials). Fillers with events in flight take the entries
  below A's while ``rs_ready`` is held low. On the mutated netlist mutant 91
  fails trial 16, A in entry 4 of lane 3: "A4 ran on no lane (it gave no
  event) while A had packets in flight on lane 3". On copies of the RTL that
  free one chosen lane and entry early, the first failing trial was that
  lane and entry in all 32 cases.
- A probe bound to the kit's clock gate cell checked that every root and
  skid clock gate is closed once a STATUS read has found the slice idle.
  Mutants 24, 25 and 94 failed it in all twelve entries ("top root gate
  open with nothing to do: enable 1, test enable 0").
- Saves were counted against the accepted packets without ``pl_flow_end``
  at the context partition's request ports and at its banks. Mutant 31
  failed it in 11 of 12 entries ("save of slot 246 at a context bank
  (bank 6), but no packet of an open flow on that slot awaits a save").
- ``short_reset``, inside the ``core_reset`` entry, pulses ``rst_n`` once
  between two rising edges of ``clk``, which must change nothing, and then
  six times for one clock period across one rising edge in traffic. Each of
  those pulses meets a register access started in the first ``reg_clk``
  cycle after ``rst_n`` rises, which must get the outcome after release.
  It fails on every seed on a copy of the RTL whose reset root needs two
  low samples, and the between-edges part on a copy with an asynchronous
  clear in the synchronizer.

Both probes bind by module name into the design, and sign-off's design
check refuses that. The second clean run at ``654dde3`` failed it at both
partitions:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 97 s
        fail bench/inside: 3 places where the bench reaches inside the design: tb/pps_tb.sv:182 bind ICGx1_ASAP7_75t_R, tb/pps_tb.sv:184 bind pps_ctx, tb/pps_tb.sv:191 bind fakeram_256x128

Both probes were therefore taken out again (commit following ``654dde3``),
and the run was stopped. A clock gate's enable and a save of a closed flow
show at no pin of the slice, the RTL is frozen, so no assertion can be added
there, and the bench may not look inside. Mutants 24, 25, 94 and 31 stay
survivors for that reason. The ``flow_affinity`` sweep and ``short_reset``
stay in the bench.

A copy of the RTL with no reset stretch at all was not caught by
``short_reset`` (seeds 1, 2 and 4 to 7), and the specification sets no
minimum stretch, so mutant 107 stays a survivor. On seed 8 the
``core_reset``, ``power_up`` and ``registers`` entries fail, with the bench
before these changes too ("no event from lane 0 after a core reset with full
lanes"). Their random tables give few events on that seed; the cause was not
found, and sign-off runs the entries on their own seeds, where they pass.

With the probes, the twelve entries took 18.7 s on the RTL, against 15.4 s before.

8. Third clean run
==================

With the two bench probes taken out, ``make signoff SIGNOFF_JOBS=14`` was
run again in the clean clone at commit ``c8a5cc2``. The layout step kept
every level (9 s), and the partitions passed as in section 6, with the
same figures, in 2,521 s side by side. The top passed every check that had
ended after 2,416 s, electrical among them, but failed the rtl check:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2094 s
        fail registers: 16 of 3827 registers' next states differ from the RTL: u_ingress.flow_count[2][0], u_ingress.flow_count[2][1], u_ingress.flow_count[2][2], u_ingress.flow_count[2][3], u_ingress.flow_count[2][4] and 11 more
        note: 7 registers of the RTL have no partner: u_ingress.flow_packets[3][29], u_ingress.flow_packets[3][28], u_ingress.flow_packets[3][11], u_ingress.flow_packets[3][10], u_ingress.flow_packets[3][5] and 2 more
        note: 7 registers of the final netlist have no partner: u_ingress.flow_packets[2][7][4], u_ingress.flow_packets[2][7][5], u_ingress.flow_packets[3][3][4], u_ingress.flow_packets[3][3][5], u_ingress.flow_packets[3][6][4] and 2 more
        note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

``flow_packets`` is an array of 6-bit in-flight counters, four lanes of
eight entries. The check reads seven bits of it from the RTL under a
flattened index (``[3][29]`` for lane 3, entry 4, bit 5) and finds the
final netlist's registers under ``[lane][entry][bit]``, which synthesis
wrote and which every later netlist keeps. All seven are bits 4 and 5 of a
counter. The 16 registers that differ are the flow counts and valid bits
that read those counters. The RTL has not changed since its freeze, the
synthesized top netlist is the one whose final netlist passed the rtl check
at ``64c3c8c``, and the equiv check, which compares this final netlist with
that synthesized netlist, passed in this run. The equivalence checker's
proof of the synthesized top against the RTL was started to decide it. Its
first form, as the project's ``make equiv-pps_slice`` writes it, ended
undecided ("no relation between the registers was found; name the reset"),
which is no proof. With the resets named, and in the checker's settled mode, it ended undecided too.

A second ``--only rtl`` run on the same netlist, on a quieter machine, failed
the same way, so the result does not depend on the load. The whole top run
ended after 3,862 s with every other check passed:

.. code-block:: text

   pass  slack     setup/func/SS: 0.013828 ns (at least 0), pl_data[47] to u_ingress.beat[47]$_DFFE_PP_/D
   pass  slack     hold/func/FF: 0.009903 ns (at least 0), rg_wdata[9] to u_regport.hold_wdata[9]$_DFFE_PP_/D
   pass  clocks    port_skew/func/SS/clk: 0.018536 ns (at most 0.04444), u_egress.out_data[0][63]$_DFFE_PP_/CLK at 0.5485, mean 0.567; 0 of 225 port registers over
   pass  electrical slew/func/SS: 0 pins over; worst rebuffer2662/A 0.1217 ns (at most 0.32)
   pass  coverage  lines: 100 % (at least 90), 1290 of 1290 covered
   pass  coverage  branches: 99.237 % (at least 90), 520 of 524 covered
   pass  mutants   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   pass  mutants   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   pass  power     total: 181.4 mW on the run test=workload, mode func, corner TT
   pass  ir        drop/VDD: 1.6806 % (at most 2), 11.8 mV at u_lane1 (219.36, 302.757)
   pass  ir        drop/VSS: 1.637 % (at most 2), 11.5 mV at u_lane0 (76.896, 305.073)
   pass  drc       deck: ran 258 rules
   pass  goals     bench_bytes_per_cycle: 16 (at least 16)
   pass  goals     die_area_um2/max: 1.0586e+05 (at most 1.067e+05)
   SIGNOFF FAIL pps_slice-base (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record

The control draw now catches mutant 91. The project's own checks that
followed in the same ``make signoff`` passed: the scan shift through every
chain of the three levels, the four-state check of the final netlists, and
flat timing with the port paths judged (setup +13.1 ps at SS, hold +6.6 ps
at FF, both modes, with the sign-off run's parasitics).

9. Fourth clean run, both revisions
===================================

The restart of the machine ended the fourth clean run before its tops
began. ``make signoff SIGNOFF_JOBS=14`` was therefore run once more from a
fresh clone at commit ``58767c8``, on a new machine, with an empty build
folder and an empty home folder. It rebuilt both revisions to GDS and ran
all six sign-off configurations and both revisions' own checks in 7,967 s.
Every level of both revisions gave SIGNOFF PASS, and the base revision's
figures equal those of the third clean run to the last digit
(``runs/signoff.csv`` did not change). The class-run revision's runs are
recorded in ``classrun_runs.rst``, section 4.

.. code-block:: text

   SIGNOFF PASS pps_lane-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's rtl check passed with the ingress's flow-table counters read
under their netlist index (``[[retimed]]``), as in the rtl-only run at
``69fb6d3``. The lock check had nothing to compare in the clone, which
lies outside the project's workspace, and ``signoff lock`` in the
workspace's checkout at the same commit gave LOCK PASS.

``make signoff SIGNOFF_JOBS=14`` was run again in a fresh checkout of the
release commit ``49cdd84`` (tag ``v1.0``), in the same folder with an
empty build folder, and ``make handoff`` after it. The commits between
``58767c8`` and ``49cdd84`` changed the hand-off script, the pictures and
the documents. The final DEF of every level of both revisions came out
byte for byte the same, and the GDS files differ only in their time
stamps (a layout comparison found no difference). All six runs gave
SIGNOFF PASS, ``runs/signoff.csv`` did not change, every own check gave the
same figures and the same single miss, and the run took 7,705 s. Both
hand-off sets were written at ``49cdd84``.

The base revision's mutant survivors are the same as in the third clean
run: the lane's 3, 15 and 96, the context partition's 1, 16 and 29, and the
top's 24, 25, 31, 93, 94 and 107 (sections 4 and 7).

================ =========== =========== ========== ============ =========== ===========
Level            Setup (SS)  Hold        IR VDD     IR VSS       Power (TT)  Mutants
================ =========== =========== ========== ============ =========== ===========
``pps_lane``     +57.5 ps    +9.1 ps     0.71%      0.64%        33.35 mW    28/30, 19/20
``pps_ctx``      +6.1 ps     +5.0 ps     0.31%      0.34%        36.18 mW    27/30, 20/20
``pps_slice``    +13.8 ps    +9.9 ps     1.68%      1.64%        181.4 mW    27/30, 17/20
================ =========== =========== ========== ============ =========== ===========

Hold is the worst over every corner, which is SS in the lane (+9.3 ps at
FF) and FF elsewhere. Coverage of lines and branches is 100% and 99.3% in the
lane, 100% and 100% in the context partition, and 100% and 99.2% in the top.

10. Flow-table counters under one name
======================================

The rtl check reads the RTL with a Yosys script of its own, which it leaves
in its folder (``rtl/read_slang-written/read.ys``). Its SystemVerilog front
end makes one signal of each element of an array's outer unpacked
dimension and packs the rest into that signal's bits, so the check named
the bits of ``logic [5:0] flow_packets [4][FLOWS]`` by
``[lane][6*entry+bit]``. Synthesis named the same declaration
``[lane][entry][bit]``. ``flow_valid`` (``[4]`` of ``[FLOWS-1:0]``) and
``packet_flow`` came out alike in both. Declarations were tried in scratch
copies through the check's script and through ``make synth-pps_slice``, and
each named counter bit 5 of lane 3, entry 4, as the following table shows.

============================================ ============== ===============
Declaration                                  rtl check      Synthesis
============================================ ============== ===============
``logic [5:0] flow_packets [4][FLOWS]``      ``[3][29]``    ``[3][4][5]``
``logic [FLOWS-1:0][5:0] flow_packets [4]``  ``[3][29]``    ``[3][29]``
``logic [3:0][FLOWS-1:0][5:0] flow_packets`` ``[173]``      ``[173]``
============================================ ============== ===============

The second form, one packed vector of entries a lane as in ``flow_valid``,
was taken at ``02cde66``. It changes the declaration alone, and every use
still selects a 6-bit count by ``[n][f]``. ``flow_slot`` keeps its two
unpacked dimensions and its two names; the check has paired its bits in
every run so far. The ``[[retimed]]`` entry left both top configurations at
``21099ed``.

The top was synthesized at ``a774317`` and at ``02cde66`` with ``make
synth-pps_slice``, and the two netlists were proved equal with the
equivalence checker by

.. code-block:: text

   make equiv-netlists-pps_slice GOLDEN=build/frozen/pps_slice/synth.v NETLIST=build/pps_slice/synth.v

where ``build/frozen/pps_slice/synth.v`` is the netlist of ``a774317``. It
ended with exit 0 after 23 s: equal register by register in functional mode
(``scan_en`` and ``test_mode`` held at 0), with clock gates taken as the
enables of their flip-flops, the partitions compared at their pins and
glitches on clocks and resets not looked for. The checker paired the
counters' two names itself. The same step with one gate of the new netlist
changed ended without a proof (exit 2), and the proof of the new netlist
against the RTL (``make equiv-pps_slice``) ended undecided after 510 s, as
in section 8. "Implementation tools", section 5, lists the jobs tried.

The netlists compare as the following table shows.

=================== ================ ================
Figure              ``a774317``      ``02cde66``
=================== ================ ================
Cells               13,286           13,061
Registers           3,837            3,837
Cell area           2,042.6 um2      2,030.3 um2
``synth.v`` SHA-256 ``9c92ff34...``  ``29c71bd3...``
=================== ================ ================

``make layouts`` rebuilt both revisions at ``21099ed`` in 11 min 24 s, and
the tops' rtl checks ran on them at ``2a48a49`` with ``--only rtl -j 4``,
each in its own folder:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 58 s
        note: compared only with scan_en = 0, test_mode = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 20 more
   SIGNOFF PARTIAL pps_slice-base (not signed off): 1 passed; not run: lock, design, ...

   PASS  rtl          6 of 6 items passed, 72 s
   SIGNOFF PARTIAL pps_slice-classrun (not signed off): 1 passed; not run: lock, design, ...

Both reports give 3834 of 3834 registers' next states, clocks and resets,
100 of 100 outputs and 1904 of 1904 macro inputs proved equal to the RTL,
and the check's list of what it left unproved (``points.txt``) is
empty. The check's results before and after the change are compared in the
following table.

=========================== ======================== =======================
Figure                      ``c8a5cc2`` (section 8)  ``2a48a49``
=========================== ======================== =======================
Verdict                     FAIL                     PASS
Registers' next states      16 of 3827 differ        3834 of 3834 proved
RTL bits with no partner    7                        0
Time                        2,094 s                  58 s
=========================== ======================== =======================

Between the two, the runs of section 9 passed with the counters under
``[[retimed]]``, which left their next states to the random cycles.

The base top's layout changed with its netlist. ``--only slack`` passed on
it (setup +21.9 ps at SS, hold +10.1 ps at FF, both in mode ``func``), and
``--only design,bench`` passed on the changed RTL (14 of 14 and 16 of 16
items). No whole sign-off of either top was run on the changed RTL and the
new layouts. The tops' other checks (among them coverage, mutants and
gatesim, the class-run top's bench, and its frozen check against the new
base top), the own checks, CI and ``runs/signoff.csv`` are therefore
unchecked since the change.


11. Layouts in two checkout folders
====================================

Section 6 took the top's placement to depend on the checkout's path,
because a top built in the working build folder had placed differently
from a clean clone's. That working folder had been built up stage by stage
over earlier inputs, so the two builds did not start alike. To separate
the folder from the history, ``make layouts`` was run at commit
``a774317`` in two fresh checkouts with empty build folders:
``/work/main`` and ``/var/cache/foldertest/second/checkout/hailstone-pps``,
whose paths differ in length and depth. The runs took 9 min 4 s and
11 min 15 s.

Every file that the layouts write outside the flow's work folders was
compared, 101 in all (DEF, netlists, Liberty views, LEF and GDS of both
revisions' lanes and tops and of the context partition). The 96 DEF,
netlist, Liberty and LEF files are byte-identical. The five GDS files
differ only in their time stamps, and KLayout's layout comparison found
them equal.

=========================== ====================
Final DEF                   SHA-256 (first 16)
=========================== ====================
``pps_lane``                ``f6f9b31f6606ec4d``
``pps_ctx``                 ``3d03a253817225e9``
``pps_slice``               ``15234ce2eea8d6aa``
class-run ``pps_lane``      ``1a39dbc0733af605``
class-run ``pps_slice``     ``49e3bd75485ee871``
=========================== ====================

The layouts therefore do not depend on the checkout's folder. The
difference in section 6 came from the working folder's history, which
was not kept, so its exact cause was not found.

12. Release 1.1 clean run
=========================

``make signoff SIGNOFF_JOBS=14`` was run in a fresh clone at commit
``7c79c5a``, with an empty build folder and an empty home folder. Against
release 1.0 the base revision's RTL changes only in the declaration of the
ingress's flow-table counters (section 10), and its synthesis script gained
the clock gate bound, which the base levels leave unset. The base lane's and
context partition's final DEFs are byte for byte those of ``a774317``
(section 11), and their sign-off figures are those of release 1.0. The top was synthesized, placed and routed
anew. Every level gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS pps_lane-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's rtl check passed without the ``[[retimed]]`` entry, with every
register's next state proved:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1104 s

================ =========== =========== ========== ============ =========== ===========
Level            Setup (SS)  Hold        IR VDD     IR VSS       Power (TT)  Mutants
================ =========== =========== ========== ============ =========== ===========
``pps_lane``     +57.5 ps    +9.1 ps     0.71%      0.64%        33.35 mW    27/30, 19/20
``pps_ctx``      +6.1 ps     +5.0 ps     0.31%      0.34%        36.18 mW    27/30, 20/20
``pps_slice``    +21.9 ps    +10.1 ps    1.68%      1.63%        181.39 mW   27/30, 17/20
================ =========== =========== ========== ============ =========== ===========

The top's worst setup path is an ingress queue register into a clock
gate's enable (+21.9 ps, +13.8 ps in release 1.0) and its worst hold path
a scan input of the register block (+10.1 ps). Coverage of lines and
branches is 100% and 99.3% in the lane, 100% and 100% in the context
partition, and 100% and 99.2% in the top.

The top's survivors are those of release 1.0 (24, 25, 31, 93, 94 and 107),
and so are the context partition's (1, 16 and 29). The lane's draw caught
27 of 30, one fewer than in release 1.0: besides 3, 15 and 96, mutant 19
survived. It inverts bit 0 of a written token length only in the test
``length >= 4'd2`` of ``align_length``, and that test does not depend on
bit 0 for any 4-bit value, so the mutant cannot change the lane's
function. In the CI run at ``a134c4e`` the sign-off tool proved mutant 19
equivalent and drew another in its place; in this run, on a fully loaded
machine, its proof did not end and the mutant was counted as a survivor.

The run took 12,419 s: layouts 528 s, the four partition runs 4,482 s
side by side, the two tops 6,225 s and both revisions' own checks 1,184 s.
Every own check of the base revision passed. Flat timing gave setup at
+20.5 ps (SS) and hold at +6.5 ps (FF) in mode func, the slice's idle
power is 2.857 mW against 49.084 mW at full load (5.8%), the IR sum 2.39%
on VDD and 2.28% on VSS, the SLVT share of the slice 7.4% (top 21.4%), and
99.7% of the slice's flops are behind a clock gate. ``make signoff`` exits
non-zero for the class-run lane's floorplan check alone
(``classrun_runs.rst``, section 8).

``make handoff`` then wrote both revisions' sets in 127 s, 42 files each
with the Liberty views in modes func and shift (671 MB base, 734 MB
class-run). Their manifests give the commit as ``7c79c5a...-dirty``,
because the sign-off runs had rewritten ``runs/signoff.csv`` in the clone,
which is the only local change. The file holds the figures of this run.
The lock check had nothing to compare in the clone, which lies outside
the project's workspace, and ``signoff lock`` in the workspace gave LOCK
PASS at the same commit.


13. Packet-end markers on items, release 1.2
============================================

13.1 The fault and the mend
---------------------------

A run of the throughput condition with event bursts in all four lanes at
once (``shared_burst``: eight flows of 64-byte packets, two to a lane, one
beat a cycle with ``rs_ready`` = 1, and packets k and k + 1 of every 16 of
each flow filled with 32 reported tokens, so that each lane gets 64 events
every 256 cycles and the four lanes' bursts start together) carried less
than 16 bytes a cycle. Each packet-end marker took an event-port item of
two cycles of its own, the four lanes reached their silent packets'
markers in the same cycles, and the result port idled with events waiting
behind them. The run was added to the bench first (``9a70dff``) and run in
the simulator on the RTL before and after the mend (``c545373``), seed 1,
480 packets a flow:

.. code-block:: text

   base, before       15360 beats in 16006 cycles, 15.354 bytes a cycle  (miss)
   base, after        15360 beats in 15360 cycles, 16.000 bytes a cycle
   class-run, before  15360 beats in 16006 cycles, 15.354 bytes a cycle  (miss)
   class-run, after   15360 beats in 15360 cycles, 16.000 bytes a cycle

The lane now keeps waiting markers in a 4-bit count beside its pack
register and writes them with its next queue word of events; the word's
first item carries them to the top in event bits 23:20. It writes a word of
markers alone only when 15 wait and a 16th comes, or when nothing else is on
its way to the event port. The egress counts an item's markers in its first
cycle at the head of the skid buffer. Every bench entry of both revisions
passed in the simulator on the mended RTL, with ``event_burst`` (review row
R17) and the workload at 16.000 bytes a cycle, and sign-off's bench of the
base slice (16 of 16 items, in its own simulator) gave
``bench_shared_burst_bytes_per_cycle=16``. A probe outside the repository,
a copy of the event module with two ``$display`` lines, showed both ways a
word of markers alone is written on the bench: the sixteenth marker in the
workload run (9 times), ``registers`` (4) and the last entry (16), and the
idle path in every entry.

13.2 Layout runs
----------------

``make layouts`` on the mended RTL (runs L7, C7, CL8, R10 and CS3, 6 min)
and sign-off's slack and electrical groups on each level showed one fault:
the class-run lane's ``scan_in[0]`` met a flop's SI pin with no buffer
(``port_buffers``). The scan stitch joins the scan inputs after the port
buffering, and only hold repair had put buffers there before. The lane's
flow now buffers every ``scan_in`` port before the tree
(``SCAN_IN_PORT_BUFFERS``). Given to the context partition as well (run
C7), the buffers moved its placement and its setup slack fell from +6.1 ps
to +0.2 ps; its scan inputs all meet hold or repair buffers, so it keeps the
layout of run C6 and leaves the variable unset. Its final DEF and GDS in
the clean run below are those of C6, byte for byte.

Before the clean run, sign-off's slack and electrical groups
(``--only slack,electrical``, each with its own output folder) passed at
every level of this build: setup and hold +53.2 and +4.4 ps in the base
lane, +6.1 and +5.0 ps in the context partition, +14.5 and +9.4 ps in the
class-run lane and +30.5 and +10.0 ps and +19.1 and +7.8 ps in the two
tops, and flat timing gave +30.4 and +6.4 ps (base) and +8.8 and +6.7 ps
(class-run). The ``clocks`` group was not among them, and it is the one
that the class-run lane then failed in the clean run.

13.3 Clean run of the base revision
-----------------------------------

``make signoff SIGNOFF_JOBS=14`` was run in a fresh clone at commit
``cdd90d4``, with an empty build folder and an empty home folder. It took
6,564 s: layouts 370 s, the four partition runs 2,651 s side by side, the
tops 2,944 s and the own checks after them. The base levels and the
class-run context partition gave SIGNOFF PASS. The class-run lane failed
sign-off's ``clocks`` check (``classrun_runs.rst``, section 9), so the
class-run top's run was stopped after 32 minutes, and both class-run levels
were built and signed off again at the mended flow in another clone.

.. code-block:: text

   SIGNOFF PASS pps_lane-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  rtl          6 of 6 items passed (top: 3846 of 3846 registers' next states proved equal to the RTL)

================ =========== =========== ========== ============ =========== ===========
Level            Setup (SS)  Hold        IR VDD     IR VSS       Power (TT)  Mutants
================ =========== =========== ========== ============ =========== ===========
``pps_lane``     +53.2 ps    +4.4 ps     0.71%      0.64%        33.42 mW    28/30, 20/20
``pps_ctx``      +6.1 ps     +5.0 ps     0.31%      0.34%        36.18 mW    27/30, 20/20
``pps_slice``    +35.0 ps    +8.3 ps     1.68%      1.64%        181.17 mW   27/30, 18/20
================ =========== =========== ========== ============ =========== ===========

The lane's worst setup path is a read stage path (``u_read.fetch_desc`` to
``u_read.fetch_word``, +53.2 ps) and its worst hold path the input port
``in_bytes[3]`` into its pin register at FF (+4.4 ps, +9.1 ps in release
1.1). The top's worst setup path is an ingress queue register into a flow
count (+35.0 ps) and its worst hold path an egress skid register's scan
path at FF (+8.3 ps). Coverage of lines and branches is 100% and 99.3% in
the lane (742 lines, 298 branches), 100% and 100% in the context partition,
and 100% and 99.2% in the top. Every gate-level run of the bench passed,
``lane_move,shared_burst`` among them, on the synthesized and the final
netlists from three random starts and from all ones.

The lane's survivors are 3 (``pack_valid`` stuck at 1 in the queue's word
count, which only makes the issue limit one word more cautious) and 15 (the
root gate's test enable); mutant 19 was proved equivalent. The context
partition's are those of release 1.1 (1, 16 and 29). The top's are 24, 25,
31, 94 and 107, all of release 1.1's but 93, which was proved equivalent
in this run.

Every own check of the base revision passed: flat timing setup +28.4 ps
(SS) and hold +6.6 ps (FF) in mode func, idle power 2.713 mW against
48.928 mW at full load (5.5%), the IR sum 2.39% on VDD and 2.28% on VSS,
the SLVT share 4.3% in the lane, 7.3% in the context partition, 18.3% in
the top and 6.8% in the slice, 99.7% of the slice's flops behind a clock
gate, the scan shift of every chain, the four-state reset check and the
floorplan checks (lane 43.3%).

13.4 Hand-off and CI
--------------------

``make handoff-base`` then wrote the base set in the clone in 23 s, 42
files and 666 MB, with its Liberty views in modes func and shift. Its
manifest gives the commit as ``cdd90d4...-dirty``, because the sign-off
runs had rewritten ``runs/signoff.csv`` in the clone, which is the only
local change. The class-run set was written in the class-run clone
(``classrun_runs.rst``, section 9).

``bash .ci/run`` in a fresh clone at ``cdd90d4``, beside the clean run's
partition runs (load average 24 at its end), gave 10 passed and 0 failed in
2,046 s. In a fresh clone at ``4d97f8e``, with the mended class-run flow and the
scan check's search depth, it gave 10 passed and 0 failed in 1,416 s.

13.5 One clean run of both revisions
------------------------------------

``make signoff SIGNOFF_JOBS=14`` was then run once more in a fresh clone at
``ecaa6b0`` (the code of ``0470a5e`` with the records above), with an empty
build folder and an empty home folder. It took 6,152 s: layouts 321 s, the
four partition runs 2,385 s, the two tops 2,935 s, then both revisions' own
checks. Every final DEF of both revisions is byte for byte the one of the
runs above (base from ``cdd90d4``, class-run lane and top from
``c785f22``), all six levels gave SIGNOFF PASS, and every figure of the
tables above came out the same, with ``runs/signoff.csv`` identical. Every
own check passed but the class-run lane's utilization (49.7%, pending).

.. code-block:: text

   SIGNOFF PASS pps_lane-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pps_lane-classrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx-classrun: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-classrun: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff: failed: classrun-check-floorplan-pps_lane

13.6 Clean run in the workspace at c9b3544
------------------------------------------

The machine was replaced after 13.5, and the build folder started empty.
``make signoff SIGNOFF_JOBS=14`` was run in the project's workspace at
``c9b3544`` (the code of ``0470a5e``), with an empty home folder. It took
5,661 s: layouts 273 s, the four partition runs 2,275 s, the two tops
2,624 s, then both revisions' own checks. In the workspace the lock check
applies, so each level counts one check more than in 13.5; it passed at
all six. ``runs/signoff.csv``, which the sign-off runs rewrite, came out
byte for byte the committed file, and the own checks gave the figures of
13.5 (flat timing hold +6.6 ps base and +6.8 ps class-run at FF, idle
power 5.5% and 5.7%, IR sums 2.39% and 2.28%). The class-run lane's
utilization misses as before (49.7%, pending).

.. code-block:: text

   SIGNOFF PASS pps_ctx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx-classrun: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_lane-classrun: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pps_slice-classrun: 30 passed; not applicable: antenna, rebuilt, faults, record
   MISS  utilization 49.7% of the core (6150 of 12367 um2, 47.1% of the outline), target 47.0 +- 1.5
   signoff: failed: classrun-check-floorplan-pps_lane

The partitions' timing views are written one corner a session (``mk/top.mk``,
``flow/views/write_views.tcl``), so that the fast view does not take the
slow corner's delays and hide hold misses at the top. The views of this run
show it: the first clock-to-output arc of the lane (``cfg_rdata[31]``) starts
at 378.7 ps in the SS view, 268.4 ps in TT and 206.1 ps in FF, and the
context partition's (``scan_out[3]``) at 417.1, 301.0 and 234.7 ps.

After the run, ``make handoff`` wrote both revisions' hand-off sets (42
files each, 22 s and 24 s) with manifests at the clean commit ``2c33e9b``.
``bash .ci/run`` in a fresh clone at ``c9b3544`` with an empty home folder
passed 10 steps and failed none in 588 s, the slice's function check
(588 s) being the longest step; the load average was 3.05 at its end.
