=========================
Hailstone-PPS Integration
=========================


1. Block
========

Hailstone-PPS is a payload parser slice (``pps_slice``) in the ASAP7 kit. It
takes 16-byte payload beats on ``clk`` at 1.125 GHz, scans each flow against a
programmable token table and sends 64-bit events, at 16 bytes a cycle. A
register port on its own clock, ``reg_clk``, programs the tables and reads
status. The slice is delivered as one hard block with its own supply grid,
clock trees, reset synchronizers and scan chains. Its function is given in
the Hailstone-PPS Specification and its ports in the Hailstone-PPS Interface.

Figures in this datasheet come from the clean ``make signoff`` of release
1.2 at commit ``cdd90d4`` (base layouts L7, C6 and R10) and, for the
class-run lane and top, from their sign-off in a second clone at
``c785f22`` (layouts CL10 and CS3), unless a row names another run. The
context partition is the layout of release 1.0 in both revisions, and where
a row names the clean run at ``58767c8`` its figure belongs to it.

1.1 Revisions
-------------

Two revisions ship on the same die, pins and supply grid. The base revision
(ID 0x5053_0001) has literal tokens only and a grammar of 32 states. The
class-run revision (ID 0x5053_0002) adds four class-run tokens to each lane
and grows the grammar to 36 states (Hailstone-PPS Specification, Section
13). Section 10.2 lists what differs between their views.

1.2 Die and partitions
----------------------

The die is 296.352 x 357.210 um (105,860.9 um2). Its core lies 1.08 um
inside it on every side, 294.192 x 355.050 um (104,452.9 um2).

The five partitions stand at the places below, given by the lower left corner
of each instance.

=========== ============ =========== ===================== =====================
Instance    Module       Orientation Origin (um)           Size (um)
=========== ============ =========== ===================== =====================
``u_lane0`` ``pps_lane`` R0          (11.664, 254.880)     130.464 x 100.170
``u_lane1`` ``pps_lane`` R0          (154.128, 254.880)    130.464 x 100.170
``u_ctx``   ``pps_ctx``  R0          (11.664, 121.500)     272.928 x 123.120
``u_lane2`` ``pps_lane`` MX          (11.664, 11.070)      130.464 x 100.170
``u_lane3`` ``pps_lane`` MX          (154.128, 11.070)     130.464 x 100.170
=========== ============ =========== ===================== =====================

The context partition sits in the middle, lanes 0 and 1 above it and the
mirrored lanes 2 and 3 below it. The top's own logic fills the channels,
with the ingress in the west channel, the egress in the east channel and the
register port in the south channel. The channels are 11.664 um at the west
edge, 11.760 um at the east edge and 11.070 um at the south edge. Lanes 0
and 1 stand 2.160 um from the north edge. Each lane holds three
``fakeregfile_128x64`` macros and the context partition eight
``fakeram_256x128`` macros.


2. Pins
=======

Every signal pin lies on the die edge, on M4 at the west and east edges and
on M5 at the south edge. The north edge has no pin, and the slice has no
supply pin (Section 3). The final DEF of the clean run at ``cdd90d4`` holds 351 pins,
counted by edge below.

====== ===== ==== ================================================ ====================
Edge   Layer Pins Ports                                            Span (um)
====== ===== ==== ================================================ ====================
west   M4    153  ``pl_`` (149), ``clk``, ``rst_n``, ``scan_en``,  y 122.316 to 243.804
                  ``test_mode``
east   M4    66   ``rs_valid``, ``rs_ready``, ``rs_data`` (64)     y 123.324 to 242.796
east   M4    24   ``scan_in``, ``scan_out`` 8 to 19                y 111.660 to 121.068
east   M4    16   ``scan_in``, ``scan_out`` 0 to 7                 y 245.244 to 254.268
south  M5    82   ``reg_clk``, ``reg_rst_n``, ``rg_`` (80)         x 108.828 to 186.588
south  M5    10   ``scan_in``, ``scan_out`` 20 to 24               x 191.388 to 200.028
====== ===== ==== ================================================ ====================

Each pin shape is 84 x 24 nm with its long side across the edge. The west
and east pins are spread evenly over their spans, the south pins stand at a
pitch of 0.96 um, and each pin goes to the nearest free track of its layer.

Buses run in bit order, bit 0 nearest the south on the west and east edges
and nearest the west on the south edge. The groups follow one another in
the order below, from the low end of each span.

* West: ``pl_valid``, ``pl_ready``, ``pl_first``, ``pl_last``,
  ``pl_flow_new``, ``pl_flow_end``, ``pl_bytes[3:0]``, ``pl_slot[10:0]``,
  ``pl_data[52:0]``, then ``clk``, ``rst_n``, ``scan_en`` and
  ``test_mode`` at y 181.452 to 183.852, then ``pl_data[127:53]``.
* East: ``rs_valid``, ``rs_ready``, ``rs_data[63:0]``. Each scan bit k
  takes ``scan_in[k]`` and then ``scan_out[k]``.
* South: ``reg_clk``, ``reg_rst_n``, ``rg_req``, ``rg_ack``, ``rg_we``,
  ``rg_err``, ``rg_addr[11:0]``, ``rg_wdata[31:0]``, ``rg_rdata[31:0]``,
  then the scan bits 20 to 24.


3. Supply and power grid
========================

3.1 Grid
--------

The slice has one supply domain, ``VDD`` and ``VSS`` at a nominal 0.7 V. It
brings no supply pin out. Its grid ends in M9 straps over the whole die, and
the chip's grid or bumps must land on those straps. The straps are listed
below. Widths, spacings and pitches are in um, and a pitch holds one strap of
each net.

===== ========== ===== ======= ===== ================================================
Layer Direction  Width Spacing Pitch Extent
===== ========== ===== ======= ===== ================================================
M1    along rows 0.018         0.54  rails of the channel rows
M2    along rows 0.018         0.54  rails of the channel rows
M5    vertical   0.120 0.072   5.4   channels, stopping at every partition edge
M6    horizontal 0.288 0.096   5.4   channels, stopping at every partition edge
M7    vertical   0.544 4.856   10.8  whole die, joined to the partitions' M6 pins
M8    horizontal 1.920 1.080   6.0   whole die
M9    vertical   1.920 1.080   6.0   whole die, feed points
===== ========== ===== ======= ===== ================================================

Inside each partition the grid has the same M1, M2, M5 and M6 straps, and its
M6 straps are the partition's supply pins.

3.2 Feed points
---------------

The static drop of the slice was analysed with ideal supplies at the points
below, which stand for a bump lattice of 50 um pitch. Each bump is a 16 um
pad that lands on every M9 strap of its net within 8 um of the bump centre,
and feeds each such strap at the pad's middle and at both its edges.

==== ===== ============ ================================== ==============
Net  Bumps Lattice      Bump centres (um)                  Feed points
==== ===== ============ ================================== ==============
VDD  42    6 x 7        x = 23.176 + 50i, y = 28.605 + 50j 336
VSS  35    5 x 7        x = 48.176 + 50i, y = 28.605 + 50j 273
==== ===== ============ ================================== ==============

The VSS columns sit half a pitch east of the VDD columns, and both nets
share the rows. A chip that feeds the slice at other places must repeat the
drop analysis. The top's first whole sign-off run fed each bump at a single
point and read 2.41% on VSS, against the top's share of 2%.

3.3 IR budget
-------------

The specification limits the static drop to 3% of each rail from the feed
points to any cell, split into 1% inside a partition and 2% in the top. The
drops add, so the sum of the top and the worse partition is judged. Drop
above the feed points belongs to the chip. The measured drops at full load
(Section 9) are the following.

================== ====== ========== ========== ======================================
Level              Limit  VDD        VSS        Run
================== ====== ========== ========== ======================================
lane               1%     0.71%      0.64%      clean run, ``cdd90d4``
context partition  1%     0.31%      0.34%      clean run, ``cdd90d4``
top                2%     1.68%      1.64%      clean run, ``cdd90d4``
sum                3%     2.39%      2.28%      clean run, ``cdd90d4``
class-run lane     1%     0.71%      0.64%      class-run sign-off, ``c785f22``
class-run top      2%     1.66%      1.62%           class-run sign-off, ``c785f22``
class-run sum      3%     2.37%      2.26%           class-run sign-off, ``c785f22``
================== ====== ========== ========== ======================================

The top's worst points lie over lane 1 (VDD, 11.8 mV) and lane 0 (VSS,
11.5 mV).


4. Routing layers
=================

The partitions route signals on M2 to M6 and carry their grid on M1, M2, M5
and M6, with their supply pins on M6. The top routes signals on M2 to M7,
clocks on M5 to M7, and carries its grid on M1, M2, M5 and M6 in the
channels and on M7, M8 and M9 over the whole die. The slice therefore uses
every layer from M1 to M9 over the whole die.

The specification's top layer is M6 for the partitions and M7 for the top,
and no net of the clean run at ``cdd90d4`` lies above it. M8 and M9 hold only the
grid, whose straps cover 64% of each layer. No chip route has been tried
across the die, and the layers above M9 are left to the chip. Inside the
slice, rows keep 1.08 um from every partition edge. The project sets no halo
around the die.


5. Clocks
=========

5.1 Definitions
---------------

The slice has two clocks, asynchronous to each other. They are timed as
follows in the two modes.

=========================== ========================= =========================
Figure                      ``clk``                   ``reg_clk``
=========================== ========================= =========================
period in ``func``          888.8 ps (1.125 GHz)      5.0 ns (200 MHz)
period in ``shift``         10.0 ns                   10.0 ns
uncertainty, setup and hold 27 ps and 8 ps            27 ps and 8 ps
derate on cells             5% early and late         5% early and late
=========================== ========================= =========================

Setup is timed at SS (0.63 V, 100 C) and hold at SS, TT and FF. The SRAM
views are typical only and carry a 10% derate.

5.2 Insertion delay and skew
----------------------------

The clock figures below are counted from the clock pins, and the arrivals
are those at the top's own registers. The chip's clock tree must treat
``clk`` and ``reg_clk`` as sinks with the mean arrival as insertion delay,
because every port budget of Section 5.4 counts from that arrival.

================================================== ======== ========== ============ ===============================
Figure                                             Corner   ``clk``    ``reg_clk``  Run
================================================== ======== ========== ============ ===============================
mean arrival at the top's registers                SS       522.7 ps   132.7 ps     clean run, ``cdd90d4``
mean arrival at the top's registers                TT       402.5 ps   103.0 ps     clean run, ``cdd90d4``
mean arrival at the top's registers                FF       335.6 ps   87.3 ps      clean run, ``cdd90d4``
clock skew, sign-off's figure                      SS       44.3 ps                 clean run, ``cdd90d4``
worst port register from the mean (limit)          SS       14.3 ps    15.9 ps      clean run, ``cdd90d4``
                                                            (44.4 ps)  (250 ps)
worst clock slew of both trees (limit 60 ps)       TT       25.8 ps                 clean run, ``cdd90d4``
spread over the top's registers, flow's report     SS       24.2 ps    34.6 ps      layout R10 after the ECO
class-run top, mean arrival at its registers       SS       493.1 ps   223.9 ps     class-run sign-off, ``c785f22``
class-run top, mean arrival at its registers       TT       385.9 ps   174.9 ps     class-run sign-off, ``c785f22``
class-run top, mean arrival at its registers       FF       327.7 ps   148.2 ps     class-run sign-off, ``c785f22``
class-run top, worst port register from the mean   SS       18.3 ps    14.8 ps      class-run sign-off, ``c785f22``
================================================== ======== ========== ============ ===============================

The ``clk`` tree reaches 3,751 registers of the top and the five partition
clock pins, each balanced with the insertion delay of its partition's timing
view. The two revisions' tops were built separately, and their insertion
delays differ at SS by 30 ps on ``clk`` and 91 ps on ``reg_clk``, so the chip must take each
revision's figures. The ``reg_clk`` tree reaches the 86 registers of the register port.

5.3 Clock relationship
----------------------

``clk`` and ``reg_clk`` need no phase relation. The register port's
handshake works at any ratio of their periods, but the register port reset
keeps its outcome (Hailstone-PPS Interface, Section 7.5) only while the
``reg_clk`` period is at least twice the ``clk`` period, 1,777.6 ps at the
rated ``clk`` (Hailstone-PPS Specification, Section 4.2). The only signals
that cross between them are the register port's request and
acknowledge levels and the synchronized register port reset, each through
a two-flop synchronizer, and the access and result words, which are held
stable while their level crosses (Section 7). Every crossing wire is
bounded by one ``clk`` period, 888.8 ps, without clock latency, and has no
hold check. Periods other than those of Section 5.1 have not been timed.

5.4 Port budgets
----------------

Each budget below is the time that the chip may take outside the slice, for
setup, counted from the mean arrival of Section 5.2. The chip needs no
minimum delay on any port, since every hold budget is 0. Every functional
port is registered at the pin, so the inside share holds one flop and its
wire.

================================================ =========== ========== ====== ==========
Ports                                            Clock       Outside    Share  Inside
================================================ =========== ========== ====== ==========
``pl_`` inputs and ``pl_ready``                  ``clk``     400 ps     45.0%  488.8 ps
``rs_ready``, ``rs_valid``, ``rs_data``          ``clk``     355 ps     39.9%  533.8 ps
``rg_`` inputs and outputs                       ``reg_clk`` 2.5 ns     50%    2.5 ns
scan ports 0 to 23, ``scan_en`` and              ``clk``     444.4 ps   50%    444.4 ps
``test_mode`` in ``func``
``scan_in[24]`` and ``scan_out[24]`` in ``func`` ``reg_clk`` 2.5 ns     50%    2.5 ns
scan ports in ``shift``                          both        5.0 ns     50%    5.0 ns
================================================ =========== ========== ====== ==========

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
into 10 fF, and the chip must not drive or load the pins harder than that.
``rst_n`` and ``reg_rst_n`` are asynchronous and have no budget. The worst
paths of the clean run at ``cdd90d4`` end at +35.0 ps of setup (SS), an
ingress queue register into a flow count, and +8.3 ps of hold (FF), the
scan path of an egress skid register. Flat timing of the whole slice with
the port budgets gave +28.4 ps of setup and +6.6 ps of hold in the base
revision, and +17.4 ps and +6.8 ps in the class-run revision, so the budgets
leave the slice little margin of its own.


6. Resets
=========

Both resets are asynchronous active-low inputs, each sampled by a two-flop
synchronizer on its own clock. They behave as follows (Hailstone-PPS
Specification, Sections 4.1 and 4.2).

=================== ================================================ ==================================================
Figure              ``rst_n``                                        ``reg_rst_n``
=================== ================================================ ==================================================
synchronizer        two flops on ``clk``                             two flops on ``reg_clk``, then two on ``clk`` for
                                                                     the core's view of it
takes effect        at E2, the second ``clk`` edge after E0, the     at the third ``reg_clk`` edge that samples it low
                    first edge that samples it low
shortest pulse      one ``clk`` period across a rising edge          three rising edges of ``reg_clk``
release             last copy at most 8 ``clk`` cycles after the     at the third ``reg_clk`` edge that samples it high
                    synchronizer output rises
clears              CONTROL, counters, pipelines, FIFOs and          the register port front end only
                    traffic in flight
keeps               token and state tables, class-run registers,     the core, its traffic, CONTROL, tables and
                    context banks and the register port front end    counters
=================== ================================================ ==================================================

A pulse shorter than one ``clk`` period may fall between two edges and then
has no effect. The chip must observe the following.

* Both clocks run during reset, since every flop is reset synchronously
  and the register port reset reaches the core through a synchronizer on
  ``clk``.
* ``reg_clk`` may stop while ``rg_req`` and ``rg_ack`` are both 0 and no
  register port reset is under way, since the front end keeps nothing
  between accesses.
* The ``reg_clk`` period is at least twice the ``clk`` period, and
  ``reg_rst_n`` is low for at least three rising edges of ``reg_clk``, so
  that a register port reset keeps the outcome of the Hailstone-PPS
  Interface, Section 7.5 (Hailstone-PPS Specification, Section 4.2).
* ``scan_en`` and ``test_mode`` are held at 0.
* At power-up both resets are asserted, and ``reg_rst_n`` is low for at
  least three rising edges of ``reg_clk`` before ``rst_n`` is released,
  because the front end's request level is undefined until its reset has
  acted.
* After release the host writes the token, state and class-run tables
  before it sets CONTROL.enable, since they are undefined after power-up.
  It writes CONTROL again after every core reset.
* The first payload beat after a core reset carries ``pl_first``.

In ``test_mode`` the synchronizers are bypassed, so the reset pins drive the
reset roots directly.


7. Register port
================

The register port is a four-phase handshake on ``reg_clk`` (Hailstone-PPS
Interface, Section 1.3). The host raises ``rg_req`` with ``rg_we``,
``rg_addr`` and ``rg_wdata`` stable and holds them while ``rg_req`` is high.
The slice raises ``rg_ack`` with ``rg_rdata`` and ``rg_err`` valid, the host
lowers ``rg_req``, and the slice lowers ``rg_ack``. A refused access
completes the handshake with ``rg_err`` at 1. The register map is given in
the Hailstone-PPS Interface, Section 4. A table write is refused while
CONTROL.enable or STATUS.busy is 1.

The access crosses to ``clk`` and back as listed below.

=========================================== ============== ==========================================
Signal                                      Direction      Scheme
=========================================== ============== ==========================================
request level                               to ``clk``     two-flop synchronizer
access words (write flag, address, data)    to ``clk``     held in the front end while the request
                                                           is high, taken on the synchronized level
acknowledge level                           to ``reg_clk`` two-flop synchronizer
result words (read data, error)             to ``reg_clk`` held in the core while the acknowledge is
                                                           high, taken on the synchronized level
=========================================== ============== ==========================================

Sign-off's crossing check judges the structure of these paths only. The
stability of the held words rests on the handshake, which the testbench
exercises, so a host that changes ``rg_we``, ``rg_addr`` or ``rg_wdata``
while ``rg_req`` is high breaks the scheme. The number of ``reg_clk``
cycles that an access takes is neither specified nor measured.


8. Scan
=======

Every flop is a scan flop, and the slice has 25 chains stitched by location.
The chains of the clean run at ``cdd90d4`` are listed below, as the shift check
traced them through the final netlists.

============= ======================== ============= ================================= =================
Bits          Level                    Clock         Flops per chain                   Inverting chains
============= ======================== ============= ================================= =================
3:0           lane 0                   ``clk``       1,503, 1,504, 1,503, 1,504        0 and 2
7:4           lane 1                   ``clk``       1,503, 1,504, 1,503, 1,504        4 and 6
11:8          lane 2                   ``clk``       1,503, 1,504, 1,503, 1,504        8 and 10
15:12         lane 3                   ``clk``       1,503, 1,504, 1,503, 1,504        12 and 14
19:16         context partition        ``clk``       1,421, 1,422, 1,421, 1,422        16 and 18
23:20         top                      ``clk``       940, 941, 941, 941                21, 22 and 23
24            top                      ``reg_clk``   86                                none
============= ======================== ============= ================================= =================

The 25 chains hold 33,591 flops. The tester must expect the complement of
the shifted data at the inverting chains.

In mode ``shift`` the tester drives the following.

* ``scan_en`` = 1 and ``test_mode`` = 1, which force every clock gate open
  and take the resets straight from their pins.
* ``clk`` and ``reg_clk`` at 10 ns or slower, both running, since chain 24
  shifts on ``reg_clk``.
* ``scan_in[24:0]``, with ``scan_out[24:0]`` observed. The longest chain
  needs 1,504 shift cycles, 15.04 us at 10 ns (1,740 and 17.40 us in
  the class-run revision, whose lane chains hold 1,739 and 1,740 flops).

In the clean run at ``cdd90d4`` shift timing passed with setup at +4,611 ps
(SS) and hold at +8.3 ps (FF), and every chain shifted intact in
simulation of the final netlists of both revisions. A capture mode (``scan_en`` = 0 with ``test_mode`` = 1)
is not defined or timed, and no test patterns have been generated.


9. Power
========

Power at full load is taken over the workload run's sustained window (5,515.5
to 13,153.2 ns), in mode ``func`` at TT, with activity from a simulation
without cell delays. Idle is the window after it (14,802.2 to 16,578.2 ns),
with clocks running and no traffic, on the final netlists. The SRAM share at
full load adds the specification's estimate of 2.0 mW for each two-port
macro and 3.5 mW for each bank to what the SRAM views give. All figures
below come from the clean run at ``cdd90d4`` and, for the class-run lane
and top, from their sign-off at ``c785f22``. Leakage is sign-off's figure
at TT for each level, and the slice's is the sum of its levels' copies.

============== ====== ========== ========== =========== =========== ===========
Level          Copies Full load  SRAMs      Cells, full Cells, idle Leakage, TT
============== ====== ========== ========== =========== =========== ===========
lane           4      33.42 mW   24.40 mW   9.02 mW     0.338 mW    0.427 mW
context        1      36.18 mW   34.63 mW   1.56 mW     0.577 mW    1.077 mW
top, own cells 1      11.29 mW   none       11.29 mW    0.785 mW    0.083 mW
slice                 181.17 mW  132.23 mW  48.93 mW    2.713 mW    2.868 mW
class-run lane 4      33.00 mW   24.54 mW   8.46 mW     0.284 mW    0.434 mW
class-run ctx  1      36.54 mW   34.96 mW   1.58 mW     0.577 mW    1.077 mW
class-run top  1      11.35 mW   none       11.35 mW    0.969 mW    0.088 mW
class-run sl.         179.89 mW  133.12 mW  46.78 mW    2.680 mW    2.901 mW
============== ====== ========== ========== =========== =========== ===========

The slice draws about 259 mA at 0.7 V at full load. Idle standard-cell power
is 5.5% of full load, against the specification's limit of 15%. In the idle
window the SRAM views give a further 0.389 mW for each lane and 1.036 mW for
the context partition. Leakage at FF was not computed.

The class-run rows come from the revision's workload run, whose sustained
window is 7,936.2 to 17,023.1 ns and idle window 18,842.6 to 20,618.6 ns.
The context partition is the same layout, and its figure differs only by
the revision's traffic. The class-run slice draws about 257 mA at full load,
and its idle standard-cell power is 5.7% of full load. Its lanes have 441
clock gates each, against 1,063 in the base lanes.


10. Views
=========

10.1 Delivered views
--------------------

``make handoff`` delivers, for each revision, the views below for the
slice (``pps_slice``) and for each partition (``pps_lane``, ``pps_ctx``),
into ``build/handoff/base`` and ``build/handoff/classrun``. Each folder has
a ``MANIFEST.csv`` that gives every file's level, kind, source, SHA-256,
sign-off verdict and commit. Before it writes a set, the target checks that
every copied file is the one that sign-off read, and that each partition's
shift views will be written from the database, parasitics and constraints
of its func views. A set holds 42 files.

=========== ======================= ===============================================
View        Corners, modes          Note
=========== ======================= ===============================================
GDS                                 the slice's GDS holds the partitions' GDS
LEF                                 outline, pins and obstructions
Liberty     SS, TT, FF; func, shift one file a corner and mode
netlist                             final netlist after routing and the ECO
SPEF        SS, TT, FF              one set of RC rules serves every corner in the
                                    kit, so the three files hold the same extraction
SDC         func, shift             the constraints of Section 5
=========== ======================= ===============================================

The Liberty files and libraries are named by level, mode and corner as
follows.

====== ========================== ==============================
Mode   Name                       Example
====== ========================== ==============================
func   ``LEVEL_CORNER``           ``pps_slice_slow.lib``
shift  ``LEVEL_shift_CORNER``     ``pps_slice_shift_slow.lib``
====== ========================== ==============================

Every timing view is written in a session that holds one corner only, with
the built clock trees and without the constraints' driving cell, source
latency or uncertainty, which the chip adds itself. The partitions' func
views are those the top was built on. Their shift views come from the same
routed database and parasitics, and the slice's views of each mode read
the partitions' views of that mode and corner, with sign-off's extraction
of the top.

Both modes' views time every scan port: setup and hold on ``scan_in`` and
clock-to-output on ``scan_out``, against ``clk`` for chains 0 to 23 and
``reg_clk`` for chain 24. The shift views differ from the func views at the
clock pins' minimum period and pulse width, at ``rst_n`` and
``reg_rst_n``, which ``test_mode`` takes past their synchronizers, and in
the base revision by up to 9.5 ps on the input of each lane's chain 3
(``scan_in`` 3, 7, 11 and 15). ``scan_en`` and ``test_mode`` have no
arcs in either mode, because each mode holds them by case analysis, so the
chip must keep them steady while a mode is timed. The views of both
modes were written by ``make handoff-base`` after the clean run at
``cdd90d4`` and by ``make handoff-classrun`` in the class-run clone at
``0470a5e``, from sign-off's extraction.

The sets hold 42 files each, with Liberty in modes ``func`` and ``shift``,
666 MB for the base revision and 738 MB for the class-run revision. Their
manifests name the commits ``-dirty``, because the sign-off runs had
rewritten ``runs/signoff.csv`` in each clone, which was the only local
change.

The SRAM macros have no layout in the GDS. Their cells are empty and stand
only as their LEF pins and obstructions, so the chip must merge memory
layouts that match those views.

10.2 Differences between the revisions
--------------------------------------

The revisions share the outline, pins and grid and differ in the parts
below (Hailstone-PPS Specification, Sections 13 and 13.5).

=================================== =========================================== ===========================================
Part                                Base                                        Class-run
=================================== =========================================== ===========================================
die, pins, grid, feed points        as in Sections 1 to 3                       the same
context partition                   layout C6                                   the same build, reused
lane netlist, GDS, Liberty, SPEF    base lane, layout L7                        rebuilt from the patched RTL in the same
                                                                                outline, pins and SRAM places, layout CL10
top netlist, GDS, Liberty, SPEF     base top, layout R10                        synthesized again for the new register
                                                                                decode and ID, then placed and routed,
                                                                                layout CS3
ID register (0x000)                 0x5053_0001                                 0x5053_0002
FOLLOW_HI, states 32 to 35, CLASS   reserved                                    used
context word bits 122:99            written 0, ignored on a load                run counters
event bits 5:0                      0                                           run length of a class-run token
=================================== =========================================== ===========================================

A program for the base revision runs on the class-run revision once it also
writes 0 to the CLASS registers, FOLLOW_HI and the FOLLOW and STATE entries
of states 32 to 35.


11. Known limits
================

The following limits apply to release 1.2.

* **The class-run revision misses its lane utilization target.** Its lane
  places at 49.7% of the core against the about 47% that the specification
  expects (45.5% to 48.5%), after three attempts that took it from 51.4%.
  Every level of the revision passes sign-off, and the revision is not
  signed off as a whole for this miss alone (run record "Class-run
  revision runs", Sections 6 to 9).
* **The top's RTL proof rests on the rtl check.** Since release 1.1 the
  ingress's flow-table counters are declared so that the rtl check and
  synthesis name them alike, and the check proves every register of both
  tops. The equivalence checker's own proof of the synthesized top against
  the RTL still ends undecided (run record "Whole sign-off runs of the
  frozen RTL", Section 10).
* **Mutants survive at every level.** The sign-off runs of release 1.2
  left the survivors below. The run record "Whole sign-off runs of the
  frozen RTL", Sections 4 and 7, explains those of the base top, and none
  of them was found to change an output of the slice within the interface.
  The top's root-gate and reset-stretch survivors recur in the class-run
  top under other numbers. The class-run top's 107 writes a context that
  the scan core does not read while the previous context is carried. The
  effects of the lanes' survivors have not been analysed beyond the
  descriptions below.

  ========= ======= ===== ======== =================================================================
  Revision  Level   Draw  Mutant   Change
  ========= ======= ===== ======== =================================================================
  base      lane    all   3        ``u_events.pack_valid`` held at 1 in the count of words used,
                                   which makes the issue limit one word more cautious
  base      lane    all   15       the root clock gate's test enable held at 1
  base      context all   1        bit 108 of lane 3's load data inverted
  base      context all   16       response data forced while its valid is low
  base      context all   29       bit 99 of bank 0's save data inverted
  base      top     all   24, 25   the top's root gate and lane 3's root gate held open
  base      top     all   31       lane 0's ``in_flow_end`` lost, which adds a save of a closed flow
  base      top     ctrl  94       lane 1's scan drain counter reloaded in every cycle
  base      top     ctrl  107      the reset stretch shortened, which no specified minimum forbids
  class-run lane    all   3, 16    as the base lane's 3 and 15
  class-run context all   16       as the base context partition's 16
  class-run top     all   25, 26   as the base top's 24 and 25
  class-run top     ctrl  94, 106  as the base top's 94 and 107
  class-run top     ctrl  107      lane 0's context copy chosen while the previous context is carried
  ========= ======= ===== ======== =================================================================

* **The class-run bench catches context mutants 1 and 29.** They flip bits
  99 and 108 of the context word, which the base lanes write as 0 and
  ignore and the class-run lanes use for their run counters. The context
  partition's run with the class-run bench caught both.
* **Seed 8 fails three testbench entries.** ``core_reset``, ``power_up`` and
  ``registers`` fail on seed 8, and sign-off runs them on their own seeds,
  where they pass. On seed 8 ``core_reset`` finds 2 events at the core
  reset against 264 on seed 9, and its one error is the bench's rule that
  every lane reports an event after the reset. No event disagrees with the
  reference model, so the likely cause is that seed's random token table.
* **Margins are small.** After the 8 ps uncertainty the worst hold
  slack is +4.4 ps in the lane (FF, the input port ``in_bytes[3]`` into its
  pin register), +5.0 ps in the context partition (FF), +8.3 ps in the top
  (FF) and +6.6 ps in flat timing (FF). The class-run revision has +8.3 ps
  in the lane, +9.9 ps in the top and +6.8 ps in flat timing, and its flat
  setup margin is +17.4 ps (SS). The context partition's worst setup path,
  +6.1 ps, is a port path through five hold buffers.
* **SRAM figures are estimates.** The SRAM timing views are typical only,
  the SRAMs have no layout, and their power is the views' figure plus the
  specification's estimate.
* **Physical checks are partial.** The DRC deck ran on 216 of the die's 1,080
  windows at the top (36 of 154 in the lane, 73 of 364 in the context
  partition), and markers in rules that stock blocks break too are not
  judged. The kit has no LVS deck, so metal and vias were traced to the
  cells' pins and no device was extracted, and it has no antenna rules.
* **No chip-level run has read the shift views.** They were written from
  sign-off's extraction after the clean run, and their scan port arcs were
  checked on earlier layouts (run record "Hand-off views in mode shift").
* **The timing views leave out the constraints' -to exceptions.** The
  hand-off checks the files that sign-off read, and the routed database
  behind them is not in sign-off's record.
* **Scan capture is untimed.** Only shift is a test mode, and capture has
  been neither timed nor simulated.
* **Reserved event bits are a listed crossing.** Bits 0 to 19 of each
  lane's ``event_data`` (bits 6 to 19 in the class-run revision) are tied
  constant, and the crossing check takes them as listed without checking
  them.
* **The register port reset has a clock limit.** Its outcome holds only
  with a ``reg_clk`` period of at least twice the ``clk`` period (Section
  5.3). No run of the slice has cut accesses with a faster ``reg_clk``.
