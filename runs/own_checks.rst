==========
Own checks
==========

The slice is held to a few targets that the sign-off command does not
measure: scan shift through every chain, known control outputs after reset
in four-state simulation, flat timing across the partition boundaries, and
the SLVT, clock gating, idle power and IR split targets. Each script prints
one line per item and a verdict line, and exits with 1 on any miss and on
anything that it could not read. The figures below are from the placed
databases whose placement reports give setup of +56.8 ps (lane), +44.8 ps
(context partition) and +23.9 ps (top) at SS.


1. Checks
=========

The checks and their make targets are listed below. Each netlist check reads
``build/LEVEL/final.v`` once all three levels have one, and
``build/LEVEL/place.v`` until then.

====================== ============================== ==================================================================
Make target            Script                         Items
====================== ============================== ==================================================================
``scan-sim-LEVEL``     ``scripts/scan_sim.py``        each chain traced from ``scan_in`` to ``scan_out`` for its length
                                                      and polarity, then shifted at 10 ns with ``scan_en`` and
                                                      ``test_mode`` at 1: alternating bits, a one walking through zeros
                                                      and a zero through ones must leave the chain intact and known
``xcheck``,            ``scripts/xcheck.py``,         the slice from X, both resets applied until they act, 400 idle
``xcheck-place``,      ``scripts/xcheck_tb.sv``       cycles, nine register accesses (two refused), 200 cycles enabled;
``xcheck-final``                                      29 control outputs of the top and the partitions must be known at
                                                      every cycle after their own reset acted
``flat-timing``        ``scripts/flat_timing.py``,    the three final netlists linked, each level's parasitics read
                       ``scripts/flat_timing.tcl``    onto every copy, worst setup and hold in ``func`` and ``shift``
                                                      at SS and FF, one session each
``flat-timing-place``  ``scripts/placement_spef.tcl`` the placed netlists with wires estimated from each placed DEF
                       and the above                  and ideal clocks, reported as an estimate
``targets``            ``scripts/check_targets.py``   SLVT share and clock-gated flops per level and for the slice,
                                                      idle standard-cell power against full load, IR drops of the
                                                      levels added per rail
``idle-power``         ``scripts/idle_power.py``,     the workload on the netlists with an idle-window dump, and each
                       ``scripts/window_power.tcl``,  level's power over that window (and over a 1,000 ns busy sample)
                       ``scripts/power_window.sv``
====================== ============================== ==================================================================

The limits are the specification's: SLVT at most 35% of cells at every
level, at least 95% of flops behind a clock gate, idle standard-cell power at
most 15% of full load, and 3% of static drop on each rail for the top and a
partition together. A chain's expected polarity is counted from the netlist,
because each SDFH stage inverts. A flop counts as gated when its clock pin
traces back through buffers and inverters to a clock gate, the partitions'
root gates included.

Sign-off's power check covers one window, the bench's workload. The idle
window (``idle_start_ns`` to ``idle_end_ns``, which the bench prints) is
simulated on the same netlists from a random start of every flop, and its
power is computed at the typical corner with the sign-off run's parasitics.
``make targets`` then divides the slice's idle standard-cell power (four lanes
as lane 0, the context partition and the top's own cells) by sign-off's
full-load figure (``power_mw`` less ``macro_power_mw`` of each level). That
figure is the full load only if sign-off's ``[power]`` window is set to
``busy_start_ns`` to ``busy_end_ns``.

The placement estimate of flat timing reads each level's placed DEF with the
cells' and partitions' abstracts and writes the wire estimate as SPEF, which
the timing run reads exactly as it reads the sign-off run's extraction. Its
worst setup in ``func`` at SS, +23.8 ps on the register block's read path, lies
within 0.1 ps of the top's own placement report.

Skew and insertion at the port registers are judged by sign-off's ``clocks``
check at every level, so no own check repeats them.


2. Results on the placed databases
==================================

The results are listed below.

========================== ======= ==================================================================
Check                      Result  Figures
========================== ======= ==================================================================
``scan-sim-pps_lane``      PASS    4 chains of 1,342 flops, 4,094 bits each, none wrong or unknown
``scan-sim-pps_ctx``       PASS    chains of 1,421 and 1,422 flops (two of them inverting)
``scan-sim-pps_slice``     PASS    all 25 chains through the partitions' netlists, the top's own of
                                   737, 738 and 86 flops, 5,758 shift cycles in 6 s
``xcheck`` (RTL)           PASS    29 outputs known for 1,007 to 1,019 cycles, 9 accesses answered
``xcheck-place``           FAIL    7 outputs unknown, every access without ``rg_ack`` (section 2.1)
``flat-timing-place``      FAIL    estimate only: setup +23.8 ps (``func``, SS), +218.3 ps (FF),
                                   shift above +4,600 ps; hold not judged before the tree
``flat-timing``            FAIL    not available: ``build/pps_lane/final.v``
``targets``                FAIL    SLVT 2.8, 4.1, 20.8 and 4.9 %; gated flops 99.9, 99.9,
                                   **66.9** and 96.6 %; idle power and IR not available
``idle-power``             FAIL    estimate only: slice idle 2.318 mW against a busy sample of
                                   5.644 mW, 41.1 % (section 2.2)
========================== ======= ==================================================================

2.1 Unknown outputs in the placed netlists
------------------------------------------

From X, the placed netlists leave ``pl_ready``, ``rg_ack``, ``rg_err`` and the
``idle`` output of every lane unknown after both resets:

.. code-block:: text

   MISS  pl_ready: 4712 cycles after its reset acted, 4700 unknown, first at 13.320 ns
   MISS  rg_ack: 4700 cycles after its reset acted, 4272 unknown, first at 393.384 ns
   MISS  u_lane0.idle: 4709 cycles after its reset acted, 4699 unknown, first at 14.208 ns
   MISS  register accesses: 9 made, 18 without the expected rg_ack or rg_err

The RTL passes, and the same netlists started from three random two-state
states reset to ``pl_ready`` = 0 and ``idle`` = 1 and answer all nine
accesses. The register that stays unknown is CONTROL.enable
(``u_regs.enable``). In the netlist its next-state logic has no term in which
the reset alone decides the value, so a write strobe that is still unknown
keeps the register unknown in four-state simulation, although every
two-state value of the strobe gives 0. The miss is a property of the
netlist's reset structure, not of its function. It
stands in ``signoff/pending`` as ``xcheck_netlist``.

2.2 Clock gating and idle power of the top
------------------------------------------

The top's own flops are 66.9% gated. On the free clock are 519 flops of the
egress, 234 of the register block, 187 of the ingress, 36 of the register
port front end, 18 of the reset tree and the synchronizers and 12 of the lane
feeds. The slice as a whole reaches 96.6%, which
meets the specification's 95%, but the top misses it as a level. The miss
stands in ``signoff/pending`` as ``clock_gating_top``.

The placement estimate of idle power shows the cost. Each ungated SDFH flop
takes about 2.3 uW at TT and 1.125 GHz with no data moving, and the top's own
cells take 2.00 mW of the slice's 2.32 mW in the idle window (egress
1.03 mW, register block 0.41 mW, ingress 0.27 mW). The table below gives the
estimate, without parasitics or clock trees.

=============== ============ =================== =====
Level           Idle (mW)    Busy sample (mW)    Ratio
=============== ============ =================== =====
lane (one)      0.058        0.822               7.1 %
context         0.083        0.101               82 %
top             2.002        2.255               89 %
slice           2.318        5.644               41.1 %
=============== ============ =================== =====

The busy sample is 1,000 ns from the middle of the workload window, not the
full load of the target, and the context partition is seldom busy in it.
The estimate is not judged, and the target stays open until sign-off's
power report exists.


3. Bad inputs
=============

Each check was run once on an input made faulty on purpose, and failed on
the item that was broken. The inputs and the lines that they gave are
listed below.

============================ ================================================ ========================= ====
Check                        Bad input                                        Items that failed         Exit
============================ ================================================ ========================= ====
``scan_sim.py``              lane netlist, SE of the middle flop of chain 1   chain 1: 4,094 unknown    1
                             tied low (``--make-bad 1``)
``xcheck.py``                RTL copy with the reset of ``rg_err`` removed    ``rg_err``: 428 unknown   1
                             (``--make-bad``)
``flat_timing.py``           top constraints with ``clk`` at 600 ps           setup ``func`` SS, FF     1
``check_targets.py``         lane netlist with its AO and OA cells SLVT,      SLVT lane, idle power,    1
                             reports with drops of 0.9, 1.0 and 2.5 % and an  IR sum
                             idle run at 20 % (``--make-bad``)
``idle_power.py``            ``--test registers``, a run without windows      busy and idle window      1
============================ ================================================ ========================= ====

The lines of the five runs were these.

.. code-block:: text

   tied SE of u_scan.u_tables.token_store_q[13][10]$_DFFE_PP_ (flop 671 of 1342 in chain 1) low
   MISS  chain 1: 1342 flops, 4094 bits checked, 0 wrong, 4094 unknown, first at shift cycle 1342
   FAIL: 1 missed

   removed the reset of rg_err in build/checks/bad/xcheck_rtl/pps_top_regport.sv
   MISS  rg_err: 1007 cycles after its reset acted, 428 unknown, first at 13.320 ns
   FAIL: 1 missed

   MISS  setup func slow: worst -265.0 ps, total -704314.4 ps
   MISS  setup func fast: worst -31.9 ps, total -485.2 ps
   MISS  stage place is an estimate, never a sign-off result
   FAIL: 3 missed

   turned 8881 AO and OA cells of the lane to SLVT
   MISS  SLVT share pps_lane: 9564 of 24427 cells, 39.2 % (at most 35 %)
   MISS  idle power slice: 7.200 mW idle against 36.000 mW at full load, 20.0 % (at most 15 %)
   MISS  IR sum worst rail: top 2.50 % + partition 1.00 % (lane 0.90, context 1.00) = 3.50 % (at most 3 %)
   FAIL: 4 missed

   MISS  busy window from the bench: not printed
   MISS  idle window from the bench: not printed
   FAIL: 2 missed

The faulty inputs are written under ``build/checks/bad/`` by the scripts'
``--make-bad`` options, the constraints by replacing ``888.8`` with
``600.0`` in a copy of ``constraints/pps_slice.sdc``
(``make flat-timing-place SDC_pps_slice=COPY``).


4. Not run yet
==============

No level is routed and no sign-off run has written a report, so the
following fail with a ``not available`` line for now:

* flat timing with parasitics (``build/LEVEL/final.v`` and
  ``build/signoff/LEVEL/parasitics/CORNER.spef``, corners ``slow`` and
  ``fast``), and hold, which needs the clock trees,
* the idle power target, which needs ``build/signoff/LEVEL/report.json`` and
  an own idle run on the final netlists with ``typical.spef``,
* the IR sum, which needs ``ir_drop_pct`` (or the items of the ``ir`` check)
  of every level.

The corner names of the parasitics are assumed to be ``slow``, ``fast`` and
``typical``, and must follow the sign-off run's file names once they exist.
The ``shift`` flat timing uses the top's constraints, which hold
``scan_en`` and ``test_mode`` at 1. Scan capture and the chains' hold at the
final layout are not simulated.


5. Follow-up
============

The top's clock gating found here was fixed in the RTL by a root clock gate
for the top's own logic (review row R16, commit ``149749c``). On a placement
of that RTL in a separate build folder, ``make targets`` gave 2,963 of 3,036
top flops behind a gate (97.6%, 99.6% for the slice), and ``make
idle-power`` gave 0.494 mW idle against a 4.365 mW busy sample (11.3%), both
placement estimates. The ``clock_gating_top`` pending row was removed.


6. Results on the final layouts
===============================

Every check was run again on the final netlists of the layouts built from
commit ``0969134`` (lane run L5, context partition as in C3, top run R7),
and rebuilt identical at ``c1abf44``, with the parasitics and reports of the
whole sign-off runs recorded in ``signoff_runs.rst`` (the top's fourth run).

========================== ======= ==================================================================
Check                      Result  Figures
========================== ======= ==================================================================
``scan-sim-pps_lane``      PASS    4 chains of 1,506 and 1,507 flops, none wrong or unknown
``scan-sim-pps_ctx``       PASS    4 chains of 1,421 and 1,422 flops
``scan-sim-pps_slice``     PASS    all 25 chains through the partitions' netlists, the top's own of
                                   937, 938, 938 and 86 flops (the last on ``reg_clk``)
``xcheck`` (RTL)           PASS    29 outputs known after their resets, 9 accesses answered
``xcheck-final``           PASS    29 outputs known for 1,021 cycles, 9 accesses answered
``flat-timing``            PASS    between registers and macros: setup +3.6 ps (``func``, SS), hold
                                   +6.7 ps (FF), setup above +8,800 ps and hold +6.7 ps in ``shift``
``idle-power``             PASS    slice idle 2.80 mW of standard-cell power in the bench's idle window
``targets``                PASS    SLVT 2.9, 4.6, 15.4 and 5.0 %; gated flops 99.9, 99.9, 97.9 and
                                   99.7 %; idle 5.6 % of 49.85 mW; IR sum VDD 2.30 %, VSS 2.49 %
========================== ======= ==================================================================

The IR sum adds the top's drop to the larger of the partitions' drops on
each rail. It missed on VSS (3.07 %) with the top's first whole run, which
fed each bump at one point. With each bump landed as a 16 um pad on the
straps under it, the top's fourth run gave 1.63 % on VDD and 1.83 % on VSS.

.. code-block:: text

   pass  IR sum VDD: top 1.63 % + partition 0.67 % (lane 0.67, context 0.21) = 2.30 % (at most 3 %)
   pass  IR sum VSS: top 1.83 % + partition 0.67 % (lane 0.67, context 0.22) = 2.49 % (at most 3 %)
   pass  idle power slice: 2.800 mW idle against 49.852 mW at full load, 5.6 % (at most 15 %)
   PASS: 0 missed

Flat timing reads the top's constraints in one session with every
partition register in it. The port budgets follow the mean clock arrival of
all those registers, about 90 ps off the top's own at FF, which sign-off
uses with the partitions as blocks. Port paths are therefore printed for
information (setup -1.9 ps at SS, hold -21.5 ps at FF, both at
``u_ingress.beat`` and the ingress's clock gates from ``pl_data`` and
``pl_valid``) and are judged by the top's own sign-off run, where they
passed. The verdict covers the paths between registers and macros.

The idle window is the bench's ``idle_start_ns`` to ``idle_end_ns``; the
full load is the sum of the sign-off power checks less the macros, with the
lane counted four times.


7. Port paths in flat timing
============================

Flat timing now judges the port paths too. The top's constraints count each
port budget from the register nearest the mean clock arrival
(``at_mean_arrival``), and in a flat session that mean took in every
partition register. The script now replaces each such reference pin by the
top's own register nearest the mean of the top's own registers, which is the
reference that the top's sign-off takes with the partitions as blocks, and
prints it:

.. code-block:: text

   info  func slow: clock clk: port budgets from u_egress.g_skid[1].data[0][44]$_DFFE_PP_/CLK at 511.0 ps, mean of 3751 top registers 511.0 ps
   info  func slow: clock reg_clk: port budgets from u_regport.u_sync_ack.sync_stage1$_DFF_P_/CLK at 189.3 ps, mean of 86 top registers 187.2 ps

A copy of the top's constraints with the payload inputs' maximum delay
raised from 400 to 800 ps was timed on the final netlists of the
re-outlined layouts with the flow's own parasitics. It failed on the
payload port paths, as it must, and the unchanged constraints passed on the
same netlists:

.. code-block:: text

   MISS  setup func slow: worst -345.7 ps, total -49533.1 ps
   MISS  setup func fast: worst -154.7 ps, total -20081.7 ps
   FAIL: 2 missed


8. Results of the third clean run
=================================

The own checks ran at the end of the third clean ``make signoff`` (commit
``c8a5cc2``, layouts L6, C6 and R8 with the top's slew fix), on the final
netlists and the sign-off runs' parasitics and reports. Every one passed.

========================== ======= ==================================================================
Check                      Result  Figures
========================== ======= ==================================================================
``scan-sim-pps_lane``      PASS    every chain of the lane
``scan-sim-pps_ctx``       PASS    every chain of the context partition
``scan-sim-pps_slice``     PASS    all 25 chains through the partitions' netlists
``xcheck-final``           PASS    no control output unknown after reset
``flat-timing``            PASS    port paths judged: setup +13.1 ps (SS), hold +6.6 ps (FF), both modes
``idle-power``             PASS    slice idle 2.91 mW of standard-cell power
``targets``                PASS    SLVT 4.3, 7.3, 19.2 and 7.0 %; gated flops 99.9, 99.9, 97.9 and
                                   99.7 %; idle 5.9 % of 49.06 mW; IR sum VDD 2.39 %, VSS 2.28 %
========================== ======= ==================================================================

9. Results of the fourth clean run, both revisions
==================================================

The own checks of both revisions ran side by side at the end of the clean
``make signoff`` at commit ``58767c8`` (``signoff_runs.rst``, section 9).
The class-run checks read the revision's build folder, sign-off reports
and patched sources, and its floorplan check holds the lane to the
revision's 47% target. Every check passed but that one.

============================== ========= ========= ==========================================================
Check                          Base      Class-run Figures (base; class-run)
============================== ========= ========= ==========================================================
``scan-sim-pps_lane``          PASS      PASS      4 chains, 0 wrong bits; class-run chains of 1,736 and 1,737 flops
``scan-sim-pps_ctx``           PASS      PASS      4 chains, 0 wrong bits
``scan-sim-pps_slice``         PASS      PASS      25 chains through the partitions' netlists, 0 wrong bits
``xcheck-final``               PASS      PASS      no control output unknown 1,016 cycles after reset
``flat-timing``                PASS      PASS      setup +13.1 ps (SS), hold +6.6 ps (FF); +13.1 ps, +6.4 ps
``idle-power``                 PASS      PASS      slice idle 2.911 mW; 2.970 mW of standard-cell power
``targets``                    PASS      PASS      idle 5.9% of 49.06 mW; 5.4% of 54.54 mW. IR sum VDD 2.39%,
                                                   VSS 2.28%; 2.47%, 2.36%. SLVT slice 7.0%; 8.3%
``check-floorplan-pps_lane``   PASS      MISS      utilization 43.3% against 43%; 51.4% against 47% (+-1.5)
``check-floorplan-pps_ctx``    PASS      not run   46.7% against 46%; the class-run revision reuses the layout
``check-floorplan-pps_slice``  PASS      PASS      channels 12 um or less, pins and scan ports
============================== ========= ========= ==========================================================

The class-run lane's utilization miss stands in ``signoff/pending`` with
its cause (``classrun_runs.rst``, section 1). The summary of the run ended
as follows.

.. code-block:: text

   signoff: classrun-check-floorplan-pps_lane FAILED in 1 s (build/logs/classrun-check-floorplan-pps_lane.log)
   signoff: classrun-check-floorplan-pps_slice passed in 2 s (build/logs/classrun-check-floorplan-pps_slice.log)
   signoff: failed: classrun-check-floorplan-pps_lane
