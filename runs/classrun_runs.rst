=======================
Class-run revision runs
=======================

1. Lane in the frozen outline
=============================

The class-run lane (run CL1) is built by the base lane's flow and settings
from the patched RTL, in the base lane's outline. The floorplan scripts
derive the pins and macro places from the outline alone, so the lane keeps
both, and sign-off's frozen check holds the pins, their order and the outline
to the base lane's final DEF. The base lane is run L6
(``outline_runs.rst``). Both rows come from the clean run of section 4, and
the flow's figures are setup at SS and hold at FF in mode ``func``.

The table below sets the two lanes side by side.

=============================== ============== ==============
Lane                            L6 (base)      CL1 (class-run)
=============================== ============== ==============
Cells after synthesis           23,957         30,087
Registers                       6,026          6,946
Cell area after synthesis       4,666.9 um2    5,553.8 um2
Cells placed, taps included     26,317         33,115
Utilization placed              43.3%          51.4%
Setup at placement              +70.5 ps       +43.9 ps
grammar_loop at placement       +133.3 ps      +108.1 ps
grammar_loop after the tree     +91.4 ps       +56.4 ps
grammar_loop at global route    +60.1 ps       +15.4 ps
Hold buffers of the tree step   925            1,265
Setup, hold after the ECO       +55.9, +10.1   +37.5, +10.1
grammar_loop after the ECO      +72.7 ps       +41.7 ps
Global route overflow           0              0
=============================== ============== ==============

The revision adds 920 registers and 887 um2 of cells after synthesis
(+19%), where the requirements expected about 8% more lane. The design
review's lower bound (Hailstone-PPS Specification, Section 13.7) counted
only the grammar and tables at 36 states, the CLASS registers and the class
comparators. The run counters and their copies on the load and end-context
paths, the longest-run selection, the boundary decision, the next byte of
each beat and the length fields come on top of it. The lane therefore fills
51.4% of the core against the 47% that the specification expects, and the
floorplan check's class-run target misses by 4.4 points. The lane still
places, routes with no overflow and meets timing in the frozen outline, so
the outline was kept and the function was neither padded nor cut.

Two further lane builds (runs CL2 and CL3) asked whether the flow's
settings could bring the lane near 47%, and neither did. CL2 synthesized
with the area goal of synthesis in place of the balanced one. CL3 also
raised the synthesis effort, placed without timing-driven repair and left
the ports unbuffered. Both were built through placement from the same
sources, in scratch checkouts, and neither setting was kept.

=============================== ============== ============== ==============
Class-run lane at placement     CL1 (kept)     CL2            CL3
=============================== ============== ============== ==============
Cells after synthesis           30,087         29,993         29,241
Cell area after synthesis       5,553.8 um2    5,547.6 um2    5,524.3 um2
Utilization placed              51.4%          51.3%          50.8%
Setup at placement              +43.9 ps       +57.1 ps       +34.6 ps
grammar_loop at placement       +108.1 ps      +117.0 ps      +120.6 ps
=============================== ============== ============== ==============

Synthesis for area saves 0.1% of the cell area, and dropping every
placement repair that can be dropped saves 0.6 points, since the repair of
slew and fanout still adds over 800 buffers. The floorplan log of CL1 gives
where the core fills before placement:

=============================================== ========== ===========
Step of the floorplan (CL1)                     Area (um2) Utilization
=============================================== ========== ===========
synthesized cells and the three SRAMs           5,570.9    45.1%
tie cells and the floorplan's timing repair     5,642      45.6%
scan flops swapped in for 6,946 flops           6,095      49.3%
taps and end caps                               6,139      49.7%
placed, with port buffers and timing repair     6,360      51.4%
=============================================== ========== ===========

The lane stands near 50% before placement adds a single buffer, so no
setting of synthesis or placement reaches 47% without cutting the
function. The miss comes from the RTL's size, and the target stays open
(``signoff/pending``, ``classrun_lane_utilization``).

The worst grammar loop path at placement is 16 cells deep in both lanes,
through the two AND-OR rounds to a state register. Its arrival grows from
696.0 to 721.3 ps. Each state bit drives
36 follow columns instead of 32, and the fuller core places the rounds
further apart, so the same path carries more load and wire. The review's
trial build lost 1.9 ps at placement with the grammar alone; the whole
revision loses 25.2 ps at placement and 31.0 ps after the ECO, and keeps
+108.1 ps at placement against the 60 ps that Section 5.2 asks for.

2. Top on the class-run views
=============================

The class-run top (run CS1) is synthesized from the patched RTL, whose top
differs in the register decode and the ID, and placed and routed again on
the class-run lane's views and the base context partition's views, written
again from the base partition's routed database. The die, pins and pin
order are the base top's, and sign-off's frozen check holds them to its
final DEF. Base top run R8 is set beside it below, both from the clean run
of section 4, in mode ``func``.

The table below gives both tops' flow figures.

============================= ================== ==================
Top                           R8 (base)          CS1 (class-run)
============================= ================== ==================
Cells placed                  16,876             16,367
Setup after the tree          +3.5 ps            +15.1 ps
Setup at global route         -43.4 ps           -17.5 ps
Setup after routing           -2.6 ps            -23.2 ps
ECO                           245 cells          263 cells
Setup, hold after the ECO     +6.3, +10.4 ps     +4.7, +10.1 ps
============================= ================== ==================

The class-run top's worst paths after routing are the lanes' scan outputs
to the slice's ``scan_out`` ports in mode ``func``, which the top's
constraints give half a period outside. Each carries four to six hold
buffers, which the fast corner's output budget calls for, and the ECO's
repair took them from -23.2 to +4.7 ps. The base top's worst path after
its ECO is a lane's ``cfg_rdata`` output. The two tops' placements differ
as a whole, so no one change is named as the cause.

3. Context partition
====================

The revision changes no context RTL, only the shared package, so the base
context partition is reused as built. Its sign-off is run again under the
revision's sources and bench (``signoff/pps_ctx_classrun.toml``), since the
top's levels check compares each level's report with the RTL that it ran.

4. Sign-off of both revisions
=============================

One ``make signoff SIGNOFF_JOBS=14`` in a fresh clone at commit
``58767c8``, with an empty build folder and an empty home folder, built
both revisions to GDS and ran the six sign-off configurations and both
revisions' own checks in 7,967 s: layouts 406 s, the four partition runs
3,434 s side by side, the two tops 3,362 s and the own checks 765 s. Every
level of each revision gave SIGNOFF PASS. The table below is printed by
``scripts/revision_table.py`` from that run's build folder. The same
command at the release commit ``49cdd84`` rebuilt the same layouts and
printed the same table (``signoff_runs.rst``, section 9).

.. generated by scripts/revision_table.py

========= ============= ======= ===== ============ ============== =========== =========== ===== === ==== ====== ====== ======
Revision  Level         Verdict Cells Util. placed Util. sign-off Loop placed Loop routed WNS   TNS Hold IR VDD IR VSS Power
========= ============= ======= ===== ============ ============== =========== =========== ===== === ==== ====== ====== ======
base      ``pps_lane``  PASS    27548 43.3 %       44.6 %         +133.3      +72.7       +57.5 0.0 +9.1 0.71 % 0.64 % 33.35
base      ``pps_ctx``   PASS    25019 46.7 %       47.4 %                                 +6.1  0.0 +5.0 0.31 % 0.34 % 36.18
base      ``pps_slice`` PASS    24292 84.9 %       85.6 %                                 +13.8 0.0 +9.9 1.68 % 1.64 % 181.36
class-run ``pps_lane``  PASS    34482 51.4 %       52.8 %         +108.1      +41.7       +47.4 0.0 +9.1 0.71 % 0.64 % 34.92
class-run ``pps_ctx``   PASS    25019 46.7 %       47.4 %                                 +6.1  0.0 +5.0 0.31 % 0.34 % 36.54
class-run ``pps_slice`` PASS    23466 84.9 %       85.5 %                                 +15.0 0.0 +9.6 1.76 % 1.71 % 187.57
========= ============= ======= ===== ============ ============== =========== =========== ===== === ==== ====== ====== ======

Cells are sign-off's placed cells. WNS and hold are sign-off's worst slack over both modes and all
corners (ps); TNS is the flow's slow-corner total after its last repair (ps). Loop is the grammar_loop
worst slack at the slow corner (ps), at placement and after the ECO. Power is sign-off's workload
window at TT (mW), one copy.

The class-run lane adds 6,934 placed cells, 8.2 points of sign-off's
utilization and 1.6 mW, and its worst setup path moves from an input port
to the context copies' slot compare (+47.4 ps). The class-run top's worst
setup path is an ingress queue path (+15.0 ps) and its worst hold path a
scan input (+9.6 ps). The top's IR drop rises by 0.08 points, because the
class-run lanes draw 1.6 mW more each and the worst points lie over lanes 1
and 0 in both revisions. The context partition and its figures are the
base ones.

The class-run run's own lines of the top and the lane:

.. code-block:: text

   SIGNOFF PASS pps_lane-classrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx-classrun: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-classrun: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone, which lies outside the
project's workspace. ``signoff lock`` in the workspace's checkout at the
same commit gave LOCK PASS (0 of 3 locked files missing or changed).

Every own check of both revisions passed but one. The class-run lane's
floorplan check misses its utilization target, as section 1 explains:

.. code-block:: text

   MISS  utilization 51.4% of the core (6353 of 12367 um2, 48.6% of the outline), target 47.0 +- 1.5
   pass  aspect ratio 1.302:1 (130.464 x 100.170 um), target 1.27 to 1.33

The class-run revision's own checks gave the following.

========================== ==================================================================
Check                      Class-run result
========================== ==================================================================
scan shift, three levels   PASS, 4 lane chains of 1,736 and 1,737 flops, 25 slice chains
four-state                 PASS, no control output unknown 1,016 cycles after reset
flat timing                setup +13.1 ps (SS), hold +6.4 ps (FF), both modes
idle power                 2.970 mW idle against 54.538 mW at full load, 5.4%
IR sum                     2.47% VDD, 2.36% VSS
SLVT share                 lane 6.6%, top 19.3%, slice 8.3%
clock-gated flops          lane 99.9%, top 97.9%, slice 99.7%
floorplan                  lane utilization 51.4% MISS, top PASS
========================== ==================================================================

5. Survivors of the class-run top
=================================

The class-run top's draw left two survivors that the base top does not
share, 32 and 106. Both were examined after release 1.0, and the bench run
below was added after it, so the release's sign-off runs did not include
it.

Mutant 32 holds the grammar state register's enable of lane 2 at 1, so the
register loads ``state_next`` in every cycle. The token registers that feed
``state_next`` load only with a pick or a boundary, and nothing clears them
when the enable is low. While the scan waits in the middle of a packet,
which the Hailstone-PPS Interface allows by holding ``pl_valid`` low, the
mutant applies the last beat's tokens again. The bench's random entry
catches it on seed 2 in the project's simulator, but the draw's entries
passed under sign-off's own simulation. The new ``classrun_held_beat`` run (in the
``reg_reset,classrun_runs`` entry of the class-run revision) programs a
chain of four states on the token "ab" that reports only at its end, and
holds the second payload beat of 48-byte packets for 4 to 32 cycles right
after an "ab", in two shapes of eight packets on every lane. A hand-made
copy of the RTL with the mutant fails it in both simulators (11 failures,
for example ``slot 135: event 210e00c011000000 seen, expected next:
010e00c021000000``), and the RTL passes it on seeds 1 to 3. A bench and
mutants run of the class-run top with the new run gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 1726 s
   all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   32,all,caught,"test=reg_reset,classrun_runs,classrun_held_beat,classrun"

Mutant 106 lets ``choose_copy`` rise with ``choose_carry`` in lane 0. Then
``choose_ready`` is already high, so the only change is a write of
``copy_found`` into ``beat_context``, which the scan core reads only under
``beat_first && !beat_carry``, and every choice without carry writes it
again first. ``choose_copy`` reaches no copy claim or release. A monitor in
a scratch copy, kept out of the bench, saw the mutated condition fire 150
times across the twelve entries with ``beat_context`` equal to the RTL's at
all 2,058 scan loads of lane 0. No proof stands behind this: the
equivalence checker's comparison of the lane RTL with the mutated lane's
netlist was set up wrongly, since the RTL against its own netlist also came
out not equivalent, so 106 stays a survivor on the argument above.

6. Area attribution of the class-run lane
=========================================

The class-run lane's extra area was split over modules, register functions
and placement repairs before any change of its RTL. The figures come from
commit ``8247918`` on the RTL of ``a774317``, from ``make synth-pps_lane``,
``make place-pps_lane``, their ``classrun-`` twins and ``make
area-attribution``, whose tables are written to ``build/attribution/`` and
``build/LEVEL/modules/``.

6.1 Area by module
------------------

The production lane is synthesized flat, so a second synthesis keeps the
hierarchy and groups each cell into the module it came from
(``make modules-pps_lane``, ``tools/README.rst`` section 5). Its totals
differ from the flat builds by -184 cells and -5.8 um2 on the base lane
(23,773 against 23,957 cells, 4,661.1 against 4,666.9 um2) and by +8 cells
and +1.5 um2 on the class-run lane (30,095 against 30,087, 5,555.3 against
5,553.8 um2). Registers are the same in both builds, and the register count
of every instance prefix in the flat netlists equals the module count
below. A module's row holds its own cells, without those of its
submodules, and ``pps_lane_scan_lowest`` is folded into the module around
it. The last column is the added area of registers and clock gates.

The following table lists the modules by the area that the class-run
revision adds.

=========================  =========  =========  ========  =====  =====  =========  ========
Module (instance)          Base um2   Class um2  Added     Share  Regs   Regs       Reg and
                                                                  added  class-run  gate um2
=========================  =========  =========  ========  =====  =====  =========  ========
scan_select (u_select)     117.0      328.1      +211.1    23.6%  +60    132        +20.1
scan (u_scan, own cells)   215.3      404.9      +189.7    21.2%  +169   668        +56.9
scan_tables (u_tables)     882.1      1,054.8    +172.7    19.3%  +484   2,902      +167.4
scan_window (u_window)     54.7       172.5      +117.8    13.2%  +29    150        +9.5
scan_grammar (u_grammar)   390.3      494.1      +103.8    11.6%  +55    311        +18.0
scan_event (u_event)       84.5       111.1      +26.6     3.0%   +54    225        +18.4
context (u_context)        498.5      521.0      +22.5     2.5%   +28    819        +9.4
config (u_config)          126.9      149.2      +22.2     2.5%   0      32         0.0
input (u_input)            99.7       109.2      +9.4      1.1%   +28    323        +9.5
pps_lane, own cells        115.4      122.1      +6.7      0.8%   0      4          0.0
read (u_read)              136.7      141.5      +4.8      0.5%   +9     265        +3.2
events (u_events)          84.0       88.1       +4.1      0.5%   +4     200        +1.2
scan_compare (u_compare)   714.4      716.7      +2.3      0.3%   0      92         0.0
buffer (u_buffer)          307.3      307.8      +0.6      0.1%   0      823        0.0
SRAMs and their inverters  834.0      834.0      0.0       0.0%   0      0          0.0
root clock gate            0.4        0.4        0.0       0.0%   0      0          0.0
Lane                       4,661.1    5,555.3    +894.2    100%   +920   6,946      +313.6
=========================  =========  =========  ========  =====  =====  =========  ========

Five scan modules take 89% of the added area. Registers and their clock
gates make 314 um2 of it, and 580 um2 is logic. The tables' growth is
nearly all registers, while the selection, the window and the scan core's
own cells grow by logic: the longest-run selection and the run counters'
updates in ``u_select`` (+2,022 cells), the class range compares of every
byte in ``u_window`` (+898 cells) and the load, end-context and boundary
stages in ``u_scan`` (+1,241 cells, with the new lowest-bit instance).

6.2 Added registers by function
-------------------------------

The register names of the two flat lane netlists were compared bit by bit,
and every bit that only the class-run lane has was classified by its RTL
name (``scripts/register_classes.py``, which holds the name patterns and
stops on a bit that none matches). The class-run lane has 937 such bits
and drops 17, for the net 920. The following table gives the classes.

===============================  ===================================================  =====
Function                         Registers (RTL names)                                Bits
===============================  ===================================================  =====
CLASS registers                  ``u_tables.class_range_q`` (4 x 2 x 17),             184
                                 ``class_length_q`` (4 x 12)
FOLLOW rows of states 32 to 35   ``u_tables.follow_q[32..35][*]``                     144
FOLLOW_HI columns                ``u_tables.follow_q[0..31][32..35]``                 128
STATE entries of states 32-35    ``u_tables.state_token_q``, ``state_start_q``,       28
                                 ``state_report_q`` [32..35]
Run counters, select path        ``u_select.runs_q``                                  24
Run counters, load path          ``u_scan.load_runs_q`` (two stages)                  48
Run counters, end-context path   ``u_scan.end_runs_q`` (two stages),                  72
                                 ``u_event.end_runs_q``
Run selection results            ``u_select.run_length_q``, ``run_class_q``,          36
                                 ``run_taken_q``
Context word widening            ``u_input.ctx_rsp_data_q`` and                       56
                                 ``u_context.beat_context``, bits 32 to 35 and
                                 99 to 122 (8 state, 48 run counter bits)
Length fields                    event lengths (``u_grammar.apply_length_q``,         73
                                 ``result_length_q``, ``u_event.event_length_q``,
                                 ``u_events.event_length``) 37, boundary lengths 36
Boundary events                  valid, class, state and carry of ``u_window``,       48
                                 ``round_*``, ``stage_boundary_*``, ``u_event``,
                                 ``u_grammar`` and ``u_events.unpack_boundary``
Grammar state 32 to 36           ``state_q``, ``state_copy_q``, both                  47
                                 ``end_state_q`` 8, ``load_state_q`` 12,
                                 ``enter_q``, ``result_next_q`` 16, event state
                                 field 2, ``state_enable_q`` 1
Class match flags                ``u_window.class_q``, ``u_scan.match_class_q``       40
Next byte                        ``u_read.next_in_word``, ``next_wraps``              9
Event offset narrowed            ``u_event.event_offset_q[15..27]``                   -13
Events queue word narrowed       ``u_events.unpack_word`` bits 0 to 2 and 60          -4
Net                                                                                   +920
===============================  ===================================================  =====

The tables of states 32 to 35 (300 bits) and the CLASS registers (184) make
over half of the added registers. The run counters and their copies on the
select, load and end-context paths, with the counter bits of the context
word, come to 192 bits.

6.3 Placement's increment
-------------------------

Cell area was read from the floorplan DEF, which already holds the scan
flops, taps, tie cells and clock gates, and from the DEFs of each
placement stage (``scripts/place_increment.py``). The scan swap alone adds
0.073 um2 a flop, so the 920 added flops cost 67 um2 before placement.
Placement then adds 172.5 um2 to the base lane and 214.1 um2 to the
class-run lane (6,138.8 to 6,352.9 um2 with the SRAMs). The following table
counts the cells that are left in the placed lane by the repair that made
them.

========================================  ==============  ==============  ========
Change from floorplan to placement        Base            Class-run       Added
========================================  ==============  ==============  ========
Design repair in global placement         1,394, 114.6    1,752, 130.5    +15.8
Port buffers                              508, 37.0       542, 44.1       +7.0
Timing repair buffers                     0               407, 26.6       +26.6
Hold buffers                              250, 21.4       262, 22.3       +0.9
Logic rebuilt by timing repair            108, 9.6        156, 15.1       +5.4
Design repair after placement             11, 0.8         2, 0.1          -0.7
Gates sized up, down (net)                372, +5.4       572, -0.7       -6.1
Threshold swaps                           2,244, 0        3,108, 0        0.0
Synthesis buffers and logic removed       -231, -17.0     -347, -23.9     -6.9
Other                                     1, 0.6          0               -0.6
Total (um2)                               +172.5          +214.1          +41.6
========================================  ==============  ==============  ========

Cells are given with their area in um2. The class-run lane enters the
timing repair at -43.8 ps (``u_scan.u_grammar.end_state_q[32]``, under the
repair's 60 ps grammar margin) where the base lane enters at +47.2 ps, so
only the class-run repair removes buffers (670) and inserts its own (407).

Each added buffer and hold cell was traced back through the other added
buffers to the signal that it serves. The next table lists the signals
whose buffer count grows most.

==================================================  =====  =========  =====
Signal behind the buffers                           Base   Class-run  Added
==================================================  =====  =========  =====
``scan_en`` port (6,946 scan flops)                 334    441        +107
gates into no register within three gates           94     182        +88
gates into clock gate enables                       108    177        +69
gates into ``u_grammar.result_next_q``              14     64         +50
``u_window.window_q``                               165    212        +47
``u_tables.token_store_q``                          0      43         +43
``u_scan.load_state_q``                             0      43         +43
``u_tables.follow_q``                               0      40         +40
gates into ``u_window.window_q``                    0      37         +37
``u_tables.class_length_q``                         0      31         +31
``u_grammar.enter_q``                               51     68         +17
``u_grammar.state_q``                               19     34         +15
``u_select.runs_q``                                 0      13         +13
All buffers and hold cells                          1,656  2,423      +767
==================================================  =====  =========  =====

6.4 Largest contributors and what was not attributed
----------------------------------------------------

The added area lies in the RTL rather than in placement. Of the class-run
lane's 999 um2 of cells over the base lane at placement, synthesis gives
887 um2, the scan swap of its 920 added flops 67 um2, the floorplan's tie
cells and repair 3 um2, and placement's repairs 42 um2 more than they give
the base lane. The largest single items are the
longest-run selection in ``u_select`` (211 um2), the scan core's load,
end-context and boundary stages (190 um2), the tables of states 32 to 35
with the CLASS registers (173 um2, 484 registers) and the class compares of
the window (118 um2). The scan enable tree and the clock gate enables take
most of the added buffers.

The following were not attributed:

- The logic of a module is not split by function. Only registers are, and
  the 580 um2 of added logic is known by module alone.
- ``pps_lane_config`` grows by 22 um2 with no register added. Its cause was
  not traced.
- Buffers on gates that reach no register within three gates (182) are
  not named by signal, and a buffer is counted once even where it serves a
  net split in a tree.
- Register names were matched in the synthesis netlists. Registers that
  synthesis drops or joins are not in either set, which the kept register
  policy makes unlikely but does not prove.
- The attribution synthesis misses the ``grammar_loop`` path group (SDC-002),
  so its timing effort on the grammar loop can differ from production.
- The place report's figure of 6,353 um2 places the increment at 214 um2,
  not the 221 um2 of the floorplan log's 6,139 and 6,360 in section 1.

7. Third attempt at the lane's utilization
==========================================

Runs CL2 and CL3 changed flow settings and moved the placed figure by 0.6
points at most. The third attempt went at the causes of section 6: the
registers behind the added clock gates, and the logic of the selection.
Every run below starts from the synthesis of the class-run lane and goes
through the flow of run CL1 in the frozen outline, and each figure is read
from the run's own place report and floorplan check.

7.1 Clock gates
---------------

Synthesis infers a clock gate for each register enable and, left to its own
estimate, puts three to six registers behind each one. The class-run lane
had 1,239 gates (0.262 um2 each) for its 6,946 registers, 325 um2 in all,
and the 920 added registers brought 174 of them. ``SYNTH_GATE_BITS`` lets a
level raise that bound (``-max_bits``), and the class-run lane takes it
from ``mk/classrun.mk``. The base levels keep the default, and their
netlists do not change.

A larger bound saves gates in synthesis, but the tree builder then puts
buffers behind the gates that drive more sinks, so part of the saving
returns at clock tree synthesis. The bound was set by the area after the
tree, as the table below shows, on the RTL of section 7.2.

===== ===== ======== =========== ========== ========== ========= ============
Run   Bound Gates    Synthesis   Placed     After tree Setup at  grammar_loop
                     cell area   util.      util.      placement at placement
===== ===== ======== =========== ========== ========== ========= ============
CL1   6     1,239    5,553.8 um2 51.4%      52.7%      +43.9 ps  +108.1 ps
CL5   16    526      5,373.1 um2 50.2%      not run    +56.3 ps  +112.2 ps
CL6   24    439      5,356.6 um2 49.7%      51.3%      +47.7 ps  +108.0 ps
CL7   32    352      5,330.5 um2 49.5%      51.8%      +44.5 ps  +106.2 ps
===== ===== ======== =========== ========== ========== ========= ============

Run CL1 is release 1.0's lane. Run CL4 took release 1.0's RTL with a
bound of 16: the lane placed at 50.0% (5,397.6 um2 in synthesis) and
reached 51.7% after the tree and after routing, and its timing group
passed sign-off (``--only timing``), with setup at +15.8 ps on the input
port ``cfg_valid`` into a gate's enable and hold at +7.4 ps. The same RTL
with a bound of 32 placed at 49.3% and reached 51.9% after the tree. Run
CL6, routed, passed the timing group with setup at +35.5 ps and hold at
+8.4 ps, with every clock check passing. A gate that drives more sinks
sits deeper in the tree, so its enable has less time, and that port path
is the one that the bound tightens. The bound of 24 gives the least area
after the tree and is the one that the build uses.

7.2 Short runs in the selection
-------------------------------

The select stage tests a run that started inside the beat against the
class's minimum and maximum at 28 places (four classes, seven positions
and predecessors), each a comparison of a 3-bit length with a 6-bit
bound. The bounds are now decoded once per class into the lengths 1 to 7
that they admit, and each test looks up its length (commit ``a999ff8``).
That saves 320 cells and 24.5 um2 in synthesis. The rewritten module was
proved equal to release 1.0's patched module with Yosys's equivalence
passes, 5,553 points proven (``make classrun-module-equiv``, which CI
runs). With the bound decoded as ``>`` instead of ``>=`` the same proof
fails on 24 points.

The class-run lane's bench and mutants ran on the changed RTL
(``--only design,bench,mutants``): design 14 of 14, bench 15 of 15 and
mutants 28 of 30 and 19 of 20, with survivors 3, 16 and 98 as in
release 1.0.

7.3 What limits the figure
--------------------------

With both changes the lane places at 49.7% of the core, 1.2 points above
the top of the target's band of 45.5% to 48.5%. To reach 48.5% another
150 um2 of cells would have to go. Parts of the RTL were taken out of
copies of the lane and synthesized again, to see what each part costs,
and none of these copies is a valid design.

======================================================== ===================
Part taken out (copy of the lane)                        Synthesis cell area
======================================================== ===================
boundary round on the load path (36 x 36 AND-OR)         -90 um2
boundary decision of a carried packet in the select loop -71 um2
the same decision taken from a register                  -57 um2
longest-run tournaments of the selection                 -38 um2
======================================================== ===================

The load path's boundary round is a full grammar round, and a lane can load
a context at every packet's first beat, so its AND-OR cannot be shared
between beats without a bound on how often loads come. The carried
packet's boundary decision sits at the head of the select stage's loop
through the gap and the counters, and synthesis spends 57 um2 on speeding
the rest of the loop around it. Moving that decision out of the loop, or
giving the load path's round more than one cycle, changes the scan core's
architecture and the timing of the boundary token that Section 13.4 of
the specification fixes, so neither was tried in this release. The tables
of states 32 to 35 and the CLASS registers (484 registers) and the class
compares (80 byte comparators) are set by the Interface.

The utilization target therefore stays open, with 49.7% as the best
figure after three attempts (``signoff/pending``,
``classrun_lane_utilization``).


8. Release 1.1 clean run
========================

One ``make signoff SIGNOFF_JOBS=14`` in a fresh clone at commit
``7c79c5a``, with an empty build folder and an empty home folder, built
both revisions to GDS and ran the six sign-off configurations and both
revisions' own checks in 12,419 s: layouts 528 s, the four partition
runs 4,482 s side by side, the two tops 6,225 s and the own checks
1,184 s. The class-run levels' bench includes ``classrun_held_beat``.
Every level of each revision gave SIGNOFF PASS. The class-run lane's
final DEF is byte for byte that of run CL6 (section 7), built in another
folder. The table below is printed by ``scripts/revision_table.py`` from
the run's build folder.

.. generated by scripts/revision_table.py

========= ============= ======= ===== ============ ============== =========== =========== ===== === ===== ====== ====== ======
Revision  Level         Verdict Cells Util. placed Util. sign-off Loop placed Loop routed WNS   TNS Hold  IR VDD IR VSS Power
========= ============= ======= ===== ============ ============== =========== =========== ===== === ===== ====== ====== ======
base      ``pps_lane``  PASS    27548 43.3 %       44.6 %         +133.3      +72.7       +57.5 0.0 +9.1  0.71 % 0.64 % 33.35
base      ``pps_ctx``   PASS    25019 46.7 %       47.4 %                                 +6.1  0.0 +5.0  0.31 % 0.34 % 36.18
base      ``pps_slice`` PASS    24844 84.9 %       85.7 %                                 +21.9 0.0 +10.1 1.68 % 1.63 % 181.39
class-run ``pps_lane``  PASS    34075 49.7 %       51.5 %         +108.0      +24.4       +35.5 0.0 +8.4  0.71 % 0.64 % 33.19
class-run ``pps_ctx``   PASS    25019 46.7 %       47.4 %                                 +6.1  0.0 +5.0  0.31 % 0.34 % 36.54
class-run ``pps_slice`` PASS    23016 84.9 %       85.5 %                                 +32.7 0.0 +10.2 1.67 % 1.63 % 180.46
========= ============= ======= ===== ============ ============== =========== =========== ===== === ===== ====== ====== ======

Cells are sign-off's placed cells. WNS and hold are sign-off's worst slack over both modes and all
corners (ps); TNS is the flow's slow-corner total after its last repair (ps). Loop is the grammar_loop
worst slack at the slow corner (ps), at placement and after the ECO. Power is sign-off's workload
window at TT (mW), one copy.

.. code-block:: text

   SIGNOFF PASS pps_lane-classrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx-classrun: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-classrun: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The class-run lane's figures before and after the third attempt are
given below. Release 1.0's are those of run CL1 in the clean run at
``58767c8``.

=============================== ================ ================
Class-run lane                  Release 1.0      Release 1.1
=============================== ================ ================
cells, synthesis                30,087           29,396
cells, sign-off (placed)        34,482           34,075
registers                       6,946            6,946
clock gates                     1,239            439
cell area, synthesis with SRAMs 5,553.8 um2      5,356.6 um2
cell area, placed               5,466.1 um2      5,257.9 um2
utilization, placed             51.4%            49.7%
utilization, sign-off           52.8%            51.5%
``grammar_loop``, placed        +108.1 ps        +108.0 ps
``grammar_loop``, after the ECO +41.7 ps         +24.4 ps
setup after the ECO (sign-off)  +47.4 ps         +35.5 ps
hold after the ECO (sign-off)   +9.1 ps          +8.4 ps
power, workload window (TT)     34.92 mW         33.19 mW
mutants, all and control        28/30, 19/20     28/30, 19/20
=============================== ================ ================

The lane's worst setup path after the ECO is the input port ``cfg_valid``
into a clock gate's enable. A gate that takes up to 24 registers sits
deeper in the tree, so its clock arrives earlier and its enable has less
time. The grammar loop keeps its placed slack, and after the ECO it has
+24.4 ps. The lane draws 1.7 mW less than in release 1.0 in the same
window, and the class-run top 180.46 mW against 187.6 mW. The cause was
not analysed beyond the smaller count of clock gates. The class-run top's worst setup path is a
register block path (+32.7 ps) and its worst hold path a flow slot scan
input (+10.2 ps). Its frozen check found 0 changes of pins, pin order and
outline against the base top.

The class-run survivors are the lane's 3, 16 and 98, the context
partition's 16 and the top's 25, 26, 93, 105 and 106, as in release 1.0
but for the top's 32, which ``classrun_held_beat`` now catches.

Every own check of both revisions passed but one. The class-run lane's
floorplan check misses its utilization target, as section 7 explains:

.. code-block:: text

   MISS  utilization 49.7% of the core (6145 of 12367 um2, 47.0% of the outline), target 47.0 +- 1.5
   pass  aspect ratio 1.302:1 (130.464 x 100.170 um), target 1.27 to 1.33

The class-run revision's own checks gave the following.

========================== ==================================================================
Check                      Class-run result
========================== ==================================================================
scan shift, three levels   PASS at every level
four-state                 PASS, no control output unknown after reset
flat timing                setup +4.5 ps (SS), hold +6.7 ps (FF), both modes
idle power                 2.464 mW idle against 47.390 mW at full load, 5.2%
IR sum                     2.38% VDD, 2.27% VSS
SLVT share                 lane 5.7%, top 14.6%, slice 7.0%
clock-gated flops          lane 99.9%, top 97.9%, slice 99.7%
floorplan                  lane utilization 49.7% MISS, top PASS
========================== ==================================================================

The flat setup margin of the class-run slice fell from +13.1 ps to +4.5 ps
at the slow corner. It is met, and it is the smallest setup margin of the
revision.


9. Release 1.2
==============

9.1 Layout runs
---------------

The class-run lane takes the mend of the packet-end markers with the base
lane (``signoff_runs.rst``, section 13): a 4-bit count of waiting markers
beside the pack register and a queue word whose fields move down by three
under it. ``shared_burst`` failed on the revision's RTL before the mend
(15.354 bytes a cycle) and passes after it (16.000). Three layouts of the
lane were made:

* CL8, the mended RTL on the flow of release 1.1. Sign-off's electrical
  group failed on one item: ``scan_in[0]`` met a flop's SI pin with no
  buffer (``port_buffers``), because no hold buffer happened to land there.
  Setup +28.2 ps and hold +8.7 ps.
* CL9, with a buffer at every ``scan_in`` port before the tree. Slack and
  electrical passed (setup +14.5 ps, hold +9.4 ps), and this lane went into
  the clean run at ``cdd90d4``, where sign-off's ``clocks`` check failed:

  .. code-block:: text

     fail  port_skew/func/SS/clk 0.052553 ns (at most 0.04444), u_input.in_data_q[111]$_DFFE_PP_/CLK at 0.2745, mean 0.3271; 280 of 547 port registers over

  The lane's input port registers sit on the free clock ahead of the root
  gate, at 274.5 to 290.4 ps at SS, and its output port registers behind
  the root gate and a gated tree whose clock gates take up to 24 registers,
  at 325.6 to 334.9 ps. The base lane's spread in the same run is 25.3 ps.
* CL10, with the free clock's tree delayed until its port registers' mean
  arrival lies within 15 ps of the gated ones' (``free_tree_balance.tcl``,
  set for this revision in ``mk/classrun.mk``). Two BUFx4f went in between
  the clk port and the free tree (a gap of 56.0 ps, then 34.9 ps, then
  13.7 ps at the slow corner with placement parasitics). The port skew at
  sign-off is 12.9 ps at SS, 21.2 ps at TT and 25.3 ps at FF.

9.2 Sign-off
------------

Run CL10 and the class-run top on it (CS3) were built in a fresh clone at
``c785f22`` that held copies of the clean run's base context partition,
base lane and base top folders (the context partition's final DEF and GDS
are byte for byte those of the clean run, and the lane's and top's are read
only by the frozen checks), and signed off there with ``make
signoff-classrun-pps_lane`` and ``make signoff-classrun-pps_slice``. The
first lane run found no base lane folder for its frozen check and was run
again with it. The class-run context partition's sign-off is the clean
run's: the same GDS and the same patched RTL.

.. code-block:: text

   SIGNOFF PASS pps_lane-classrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_ctx-classrun: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pps_slice-classrun: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The context partition's verdict is the clean run's at ``cdd90d4``. The
table below is printed by ``scripts/revision_table.py`` from a folder that
links the clean run's base levels and class-run context partition and the
class-run clone's lane and top.

.. generated by scripts/revision_table.py

========= ============= ======= ===== ============ ============== =========== =========== ===== === ==== ====== ====== ======
Revision  Level         Verdict Cells Util. placed Util. sign-off Loop placed Loop routed WNS   TNS Hold IR VDD IR VSS Power
========= ============= ======= ===== ============ ============== =========== =========== ===== === ==== ====== ====== ======
base      ``pps_lane``  PASS    27468 43.3 %       44.6 %         +139.2      +65.4       +53.2 0.0 +4.4 0.71 % 0.64 % 33.42
base      ``pps_ctx``   PASS    25019 46.7 %       47.4 %                                 +6.1  0.0 +5.0 0.31 % 0.34 % 36.18
base      ``pps_slice`` PASS    22765 84.9 %       85.5 %                                 +35.0 0.0 +8.3 1.68 % 1.64 % 181.17
class-run ``pps_lane``  PASS    33913 49.7 %       51.5 %         +116.4      +41.1       +40.3 0.0 +8.3 0.71 % 0.64 % 33.00
class-run ``pps_ctx``   PASS    25019 46.7 %       47.4 %                                 +6.1  0.0 +5.0 0.31 % 0.34 % 36.54
class-run ``pps_slice`` PASS    23123 84.9 %       85.5 %                                 +29.7 0.0 +9.9 1.66 % 1.62 % 179.89
========= ============= ======= ===== ============ ============== =========== =========== ===== === ==== ====== ====== ======

Cells are sign-off's placed cells. WNS and hold are sign-off's worst slack over both modes and all
corners (ps); TNS is the flow's slow-corner total after its last repair (ps). Loop is the grammar_loop
worst slack at the slow corner (ps), at placement and after the ECO. Power is sign-off's workload
window at TT (mW), one copy.

=============================== ================ ================
Class-run lane                  Release 1.1      Release 1.2
=============================== ================ ================
cells, synthesis                29,396           29,313
cells, sign-off (placed)        34,075           33,913
cell area, synthesis with SRAMs 5,356.6 um2      5,352.2 um2
utilization, placed             49.7%            49.7%
utilization, sign-off           51.5%            51.5%
``grammar_loop``, placed        +108.0 ps        +116.4 ps
``grammar_loop``, after the ECO +24.4 ps         +41.1 ps
setup after the ECO (sign-off)  +35.5 ps         +40.3 ps
hold after the ECO (sign-off)   +8.4 ps          +8.3 ps
port registers from their mean  not recorded     12.9 ps (SS)
power, workload window (TT)     33.19 mW         33.00 mW
mutants, all and control        28/30, 19/20     28/30, 20/20
=============================== ================ ================

The lane's worst setup path after the ECO is a class length register into
the select stage's run registers (+40.3 ps), and its worst hold path an
input pin register into the buffer's descriptors at FF (+8.3 ps). Its
survivors are 3 and 16, as the base lane's 3 and 15; two mutants hung the
workload run and count as caught. The class-run top's worst setup path is
``rs_ready`` into the result queue (+29.7 ps) and its worst hold path a
register block scan path at FF (+9.9 ps). Its frozen check found 0 changes
of pins, pin order and outline against the base top, and its rtl check
proved 3846 of 3846 registers. Its survivors are 25 and 26 (all draw, as
the base top's 24 and 25) and 94, 106 and 107 (control draw: the drain
counter, the reset stretch, and lane 0's context copy chosen while the
previous context is carried, which release 1.1 listed as 106). Coverage of
lines and branches is 100% and 99.5% in the lane and 100% and 99.4% in the
top. ``make handoff-classrun`` wrote the revision's set in the class-run
clone in 19 s, 42 files and 738 MB; its manifest names
``0470a5e...-dirty``, for the same reason as the base set's.

The revision's own checks were run in the class-run clone at ``0470a5e``
after the top's sign-off. They passed but one, the lane's utilization:

.. code-block:: text

   MISS  utilization 49.7% of the core (6150 of 12367 um2, 47.1% of the outline), target 47.0 +- 1.5
   pass  aspect ratio 1.302:1 (130.464 x 100.170 um), target 1.27 to 1.33

========================== ==================================================================
Check                      Class-run result
========================== ==================================================================
scan shift, three levels   PASS at every level (the top's reg_clk chain through 86 flops)
four-state                 PASS, no control output unknown after reset
flat timing                setup +17.4 ps (SS), hold +6.8 ps (FF), both modes
idle power                 2.680 mW idle against 46.775 mW at full load, 5.7%
IR sum                     2.37% VDD, 2.26% VSS
SLVT share                 lane 5.3%, top 17.0%, slice 7.0%
clock-gated flops          lane 99.9%, top 97.9%, slice 99.7%
floorplan                  lane utilization 49.7% MISS, top PASS
========================== ==================================================================

The scan shift check first reported the top's chain 24 as ending after 43
flops: 13 repeaters lie on the chain between two register-port flops, one
more than the buffers that the check followed between chain elements. The
check now follows up to 32 (``0470a5e``), and the chain runs through 86
flops to ``scan_out[24]``. The clean run's class-run own checks at
``cdd90d4`` ran on the lane of run CL9 and are superseded by these.
