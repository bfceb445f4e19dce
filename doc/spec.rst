===========================
Hailstone-PPS Specification
===========================


1. Design
=========

Hailstone-PPS is a four-lane payload parser slice in the ASAP7 kit. It takes
reassembled TCP payload as 16-byte beats tagged with an 11-bit context slot,
scans every flow as one continuous byte stream against a programmable table of
literal tokens, and advances a stack-free grammar state for each flow. A token
that enters a reported grammar state, and on request every token that the
grammar does not expect, is reported as a 64-bit event. The core clock runs at
1.125 GHz and the slice takes one beat a cycle, which is 16 bytes a cycle or
144 Gb/s. The network processor carries four slices behind its flow tracker
for 400GbE.

Payload enters the top on its west edge. The top sends each packet to one of
four lanes and keeps a flow on one lane while the flow has packets in flight.
A lane buffers the packet, scans it at 4 bytes a cycle and queues its events.
The 2,048 flow contexts are kept in the context partition, which a lane reads
before a packet of a flow that it does not already hold and writes after the
packet. The top merges the four event streams into the result stream on its
east edge. The register port on the south edge programs the token and grammar
tables and reads the status and counters.

The matcher compares each token at the four byte alignments of a scan beat, as
in the pattern matcher of "Implementation of Network Application Layer Parser
for Multiple TCP/IP Flows in Reconfigurable Devices", Section 2.2. The grammar
is a set of state bits joined by follow sets, as in the parser core of the
same paper, Section 2.3, and is saved and loaded without a stack, as in its
Section 2.3.1. Tokens accepted in one stream never overlap, the condition
stated in "High-Performance Context-Free Parser for Polymorphic Malware
Detection", Section 4.1. The slice keeps one token stream per flow and
resolves overlaps by taking the longest token. Ports, registers, formats and
the stream semantics are given in the Hailstone-PPS Interface.


2. Levels and sizes
===================

The slice is built in three levels. Each level is signed off on its own and
the top is also timed flat. The planned sizes are the following.

=========== ============== ============================= ============= ==============================================
Level       Module         Instances                     Planned cells Macros
=========== ============== ============================= ============= ==============================================
lane        ``pps_lane``   ``u_lane0`` to ``u_lane3``    22,000 each   3 ``fakeregfile_128x64`` (two-port, 128x64)
context     ``pps_ctx``    ``u_ctx``                     18,500        8 ``fakeram_256x128`` (single-port, 256x128)
top         ``pps_slice``  top                           9,000 own     none
=========== ============== ============================= ============= ==============================================

The slice has 115,500 planned cells and 20 macros. The class-run revision adds
about 8% to each lane, for about 123,000 cells in all. The sign-off limits
allow each level twice its planned cells.

The number of literal tokens per lane, ``TOKENS``, moves the lane's size most.
It was planned at 24 and may be set from 16 to 32. It is set once, after the
first synthesis, to bring the lane nearest 22,000 cells, and throughput does
not depend on it. The first synthesis of the lane gave the counts below
(layout estimate at the SS corner, clock gates inferred).

====== ==========
TOKENS lane cells
====== ==========
16     21,481
17     22,635
18     23,366
20     23,815
24     26,557
====== ==========

``TOKENS`` is therefore 16. SRAMs, clock gates and synchronizers are
instantiated only
through the wrappers ``pps_sram_2p``, ``pps_sram_1p``, ``pps_clock_gate`` and
``pps_sync``.


3. Clocks and modes
===================

The slice has two clocks. Their periods in the two modes are listed below.

=========== =========== ============ ==========================================================
Clock       ``func``    ``shift``    Domain
=========== =========== ============ ==========================================================
``clk``     0.8888 ns   10.0 ns      lanes, context partition and most of the top
``reg_clk`` 5.0 ns      10.0 ns      register port front end in the top, asynchronous to ``clk``
=========== =========== ============ ==========================================================

The modes are set by two pins as follows.

=========== ============ =============
Mode        ``scan_en``  ``test_mode``
=========== ============ =============
``func``    0            0
``shift``   1            1
=========== ============ =============

Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes. Setup is
signed off at the SS corner (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and 10% derate on the SRAM views, which are typical only. The two
clocks are asynchronous. The only signals that cross between them are the
request and acknowledge levels of the register port, each through a two-flop
synchronizer. Address and data are held stable while the request is high and
are captured without a synchronizer.


4. Resets
=========

4.1 Core reset
--------------

``rst_n`` is an asynchronous input. It is synchronized in the top by a
two-flop ``pps_sync`` on ``clk`` and drives a reset root register
``core_reset``. Every flop in the slice is reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. The reset takes effect at a fixed
edge, counted from the first rising edge of ``clk`` at which ``rst_n`` is
sampled low, as listed below.

====== ==================================================================================
Edge   Event
====== ==================================================================================
E0     first rising edge of ``clk`` at which ``rst_n`` is sampled low
E1     the synchronizer output is low after this edge
E2     the edge after E1, ``core_reset`` is set and the core reset takes effect
====== ==================================================================================

The shortest reset pulse is one period of ``clk``. A low level of ``rst_n``
that spans a rising edge of ``clk`` by the synchronizer's setup and hold
times is sampled at that edge, which becomes E0, and gives the whole reset
below, however soon ``rst_n`` rises again. A shorter pulse can fall between
two edges and then has no effect. A pulse sampled at one edge only holds the
synchronizer output low for one cycle, and the reset copies are stretched as
given below, so the release bound is the same as for a long pulse.

After E2, ``pl_ready`` and ``rs_valid`` are 0 and no register access completes
in the core, so no transfer takes place on the payload or result port after
E2. A beat transferred at E0, E1 or E2 belongs to no packet. It is dropped
with everything in flight, which covers the ingress, the lane buffers,
descriptors and event queues, and the context requests. A packet caught by the
reset is lost with its events not yet sent. An event transferred on
``rs_data`` at or before E2 is a valid event.

The top sends a registered copy of the reset to each partition, and each
partition registers it once more before use. The last copy releases at most 8
cycles of ``clk`` after the synchronizer output rises, and ``pl_ready`` stays
low until then. The core reset clears CONTROL, so ``pl_ready`` stays low after
release until the host sets CONTROL.enable.

A core reset alone clears CONTROL (enable and unexpected_en), the counters,
every pipeline, FIFO and in-flight state, and the lanes' copies of
unexpected_en. It leaves the token and state tables in the lanes, which are
configuration, and the context banks. Both are undefined after power-up, and
the tables must be written before enable is set. The register port front end
on ``reg_clk`` is not reset. A register access that meets the reset waits, as
given in the Hailstone-PPS Interface, Section 7.4. The flows that survive a
core reset are given in its Section 7.7.

4.2 Register port reset
-----------------------

``reg_rst_n`` is synchronized in the same way on ``reg_clk``. It takes effect
at the third rising edge of ``reg_clk`` at which it is sampled low and clears
only the front end of the register port. From then until release ``rg_ack`` is
0 and requests are not acted on. An access that has reached the core completes
there or is dropped, without a second effect. The core and its traffic,
CONTROL, the tables and the counters are not affected. The outcome for the
host is given in the Hailstone-PPS Interface, Section 7.5.

The core also samples the register port's synchronized reset through a
two-flop synchronizer on ``clk`` and starts no access while it sees it. The
front end's request level is undefined until that reset has acted, so at
power-up ``reg_rst_n`` must be low for at least three rising edges of
``reg_clk`` before ``rst_n`` is released.

4.3 Transfers during reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. At the top
this holds through ``pl_ready`` and ``rs_valid`` after E2, through ``rg_ack``
during a register port reset, and through the wait of a register access during
a core reset. Inside the slice, a partition keeps its valid and ready outputs
low while its own reset copy is asserted. The units of the top and the
partitions see their copies in different cycles. A transfer between them in
those cycles is dropped with the rest of the work in flight and is not seen at
the top ports.

In ``test_mode`` the synchronizers are bypassed, so that the reset pins drive
the reset roots directly and scan controls reset. The clock gates stay open
while a reset copy is asserted (Section 8).


5. Lane
=======

5.1 Pipeline
------------

A lane scans 4 bytes a cycle through the stages below.

========== ======================================================================================
Stage      Work
========== ======================================================================================
Buffer     Beats are written 128 bits wide into two two-port SRAMs of 64 bits each, at most one
           a cycle, 128 beats (2,048 bytes) in all. A descriptor FIFO holds slot, flags and
           length of up to 32 packets, one for each 64 bytes of buffer.
Read       One 128-bit word is read every 4 cycles and issued as four 32-bit scan beats. The
           last beat of a packet carries 1 to 4 valid bytes.
Window     7 history bytes and the 4 new bytes, with a byte-valid mask at packet ends.
Compare    Each token byte is compared with the 4 window bytes it can meet, TOKENS x 8 x 4
           comparators (512 for 16 tokens).
Match      For each token and end position the compare bits under the token's length are
           combined, TOKENS x 4 match bits (64 for 16 tokens).
Select     At each end position the longest token that starts after the last accepted end is
           taken. Tokens of 2 to 8 bytes that never overlap allow at most two ends per beat.
Grammar    Both selected tokens are applied in one cycle, behind the context-load mux.
Events     Up to two events and a packet-end marker a cycle enter a small flop FIFO, which
           writes the event SRAM (128 events) once a cycle. A two-entry skid buffer drives the
           event port.
========== ======================================================================================

The window, compare, match, select and grammar stages form the scan core. Its
latency from a scan beat to that beat's events and to the packet-end signal is
SCAN_LATENCY cycles, see ``rtl/pps_pkg.sv``. The lane stops issuing scan beats
early enough that its event FIFO never overflows at two events a cycle for
SCAN_LATENCY cycles after it stops.

5.2 Grammar loop
----------------

The grammar holds a state vector S of 32 bits (36 in the class-run revision).
The next state for a token is two levels of a 32-way AND-OR over the follow
matrix, then the test whether any state accepts the token, and then the
context-load mux. Two tokens in one beat make this two rounds in one cycle.
The state registers form the path group ``grammar_loop``, which every timing
report lists. The base revision must close this loop at placement with at
least 60 ps of slack, so that the class-run revision fits. State bits and
window bytes may be duplicated to cut fanout, and the copies are kept through
synthesis.

5.3 Contexts in the lane
------------------------

A packet with ``pl_flow_new`` starts from the initial context and is never
loaded. At the end of a packet the lane saves the context, unless the packet
has ``pl_flow_end``. The state is carried from one packet to the next in the
lane, without a load, only when both packets have the same slot, the first
lacks ``pl_flow_end``, the second lacks ``pl_flow_new``, and the first is
still in the scan core or its save is not yet acknowledged. A flow leaves a
lane only after that acknowledge, so a packet of a flow that ran on another
lane in between is always loaded (review row R15).

The lane keeps a copy of each context that it has saved until the save is
acknowledged. When the next packet's slot matches a copy, the copy is used
and no load is issued, so a load never overtakes a save of the same slot.
A copy is not kept after its acknowledge (review row R12). Otherwise the next packet's context is loaded while the
current packet is scanned. A load takes 7 cycles (Section 6), so a swap costs
no cycle behind a packet of 36 bytes or more, which is 9 scan beats.

A context produced at the end of a packet is ready SCAN_LATENCY cycles after
the packet's last beat. In the sequence A1, B, A2 of two flows on one lane, A2
starts from A1's copy, and a 36-byte B covers that wait when SCAN_LATENCY is
at most 8. A lane keeps at most one load and three saves outstanding.

``done_valid`` pulses when a packet's save is acknowledged, or once its last
byte is scanned for a packet with ``pl_flow_end``. The lane writes a
packet-end marker behind the packet's last event at the end of every packet.


6. Context partition
====================

The context partition holds 2,048 contexts of 128 bits in eight single-port
banks of 256 words. The bank is chosen by ``slot[2:0]`` and the word by
``slot[10:3]``. Each lane port has an in-order request queue of 4 entries,
which the lane's credits keep from overflowing. Each bank grants one of the
four queue heads that address it, round robin, and the latency after the grant
is fixed, so responses return to each lane in request order. A save is
acknowledged after the bank write.

A load takes 7 cycles without contention, against the specification's limit of
9. The cycles are counted from the lane's request register to the lane's
context-load mux as follows.

===== ==============================================================
Cycle Register
===== ==============================================================
1     request queue at the context partition's input
2     bank grant
3     bank input (address, data and write)
4     bank output (SRAM read data)
5     response mux at the context partition's output pins
6     lane response register
7     lane context-load mux
===== ==============================================================

Contention adds at most 3 cycles to a request, as given in the Hailstone-PPS
Interface, Section 7.2. It is rare at full rate. With 64-byte packets each
lane makes at most one load and one save every 16 cycles, so the four lanes
make 0.5 accesses a cycle, spread over eight banks.


7. Top
======

7.1 Ingress and dispatch
------------------------

The ingress registers the payload at the pins and keeps, for each lane, a
table of the flows that have packets in flight and a FIFO of the packets in
flight. The table holds up to 8 flows, each with its slot and its count of
packets in flight. The FIFO is 48 entries deep and names the flow of each
packet in dispatch order, so that a retiring packet takes one from its
flow's count. A flow leaves the table when its count reaches 0.

A packet's slot is looked up in the four tables, which also show the packet
dispatched in the cycle before. A packet whose slot is found goes to that
lane. Any other packet starts a flow on a lane. It goes to the lane with the
fewest flows in flight, and among those to the one whose last packet started
longest ago. The four lanes are ranked by that order. After reset lane 3
counts as the one that started a packet longest ago and lane 0 as the
latest, so the first four flows go to lanes 3, 2, 1 and 0.

The input stalls while the chosen lane has ``in_ready`` low, has 48 packets
in flight, or has 32 packets that it has not yet reported done, and a new
flow stalls while its lane has 8 flows in flight. The bound of 32 packets
not yet done keeps the lane's descriptor FIFO from overflowing, because the
lane's own ``in_ready`` counts buffer words only. A lane's feed is
registered once more in the channel nearest that lane.

7.2 Egress and retire
---------------------

The egress keeps a two-entry skid buffer for each lane and merges the four
event streams round robin into ``rs_data``, so the slice sends at most one
event a cycle. A packet-end marker at the head of a skid buffer is removed in
the cycle it arrives there and never takes a cycle of ``rs_data``. This
matters because the throughput condition leaves no spare result cycles for
markers (Section 12).

A packet retires when its lane has raised ``done_valid`` and the egress has
removed the packet's marker. Retirement frees the packet's entry in the
in-flight FIFO, so a flow moves to another lane only after all its events have
left the slice. A flow's events therefore keep their order on ``rs_data``.

7.3 Register port
-----------------

The front end on ``reg_clk`` registers a request and passes a request level to
``clk`` through a two-flop synchronizer. The core side carries out the access
and returns an acknowledge level through a synchronizer on ``reg_clk``. The
core side broadcasts writes to the lanes over the registered ``cfg_`` bus and
reads the tables from lane 0. It applies the rule for table writes given in
the Hailstone-PPS Interface, Section 4.

7.4 Reset tree
--------------

The reset tree is the synchronizer, the root register ``core_reset`` and one
registered copy for each partition and for each unit of the top. Each
partition registers its copy once more before use. Section 4.1 gives the
release.


8. Clock gating and idle power
==============================

Every lane and the context partition have an integrated clock gate at their
clock root. Its enable is set while the partition holds work, a table write or
a pending response, while any reset copy is asserted, and by the incoming
valid and request pins. The pin registers of those valid and request inputs
sit on the ungated clock, so that the gate opens for the first beat, access or
response. Below the root, table registers are gated per entry and pipeline
registers by their valid bits. The test enable of every gate is ``scan_en |
test_mode``, formed once in each partition and once in the top.

The top has one root gate for its own logic on ``clk``: the ingress, the lane
feeds, the egress and the register block with its counters. Its enable is set
while a beat is in the ingress, a packet is in flight, an event waits in a
skid buffer or the output queue, a register access or table read is pending,
or a partition's ``idle`` is low, and while any reset copy is asserted. The
payload pin registers, the lanes' ``done_valid`` and ``in_ready`` registers,
the request synchronizer, the partitions' ``idle`` registers, the reset tree,
``pl_ready`` and ``event_ready`` sit on the ungated clock. The skid buffers
capture ``event_valid`` at the lane pins, so ``event_valid`` enters the enable
directly. The register port front end on ``reg_clk`` is not gated.

At least 95% of the flops must be behind a clock gate. With clocks running and
no traffic, standard-cell power must be at most 15% of full load, where full
load is the sustained workload of Section 12.


9. Test
=======

Every flop is a scan flop and the design is full scan. The 25 chains are
mapped in the Hailstone-PPS Interface, Section 1.4: four in each lane, four in
the context partition, four on ``clk`` in the top and one on ``reg_clk``. A
chain holds flops of one clock domain only. Chains are stitched by location
after global placement. In mode ``shift`` both clocks run at 100 MHz, every
clock gate is forced open and the resets come straight from the pins.


10. Floorplan and power
=======================

10.1 Outlines
-------------

The outlines are derived from estimates of 0.12 um2 a cell, with scan and
repair included, for every level, and from the macro areas. Utilization is the
area of cells and macros over the outline. The derived sizes are given below
and are estimates until the first synthesis replaces them with measured areas.

=============== ====== ========= ============= ========== ==================== ===========
Level           Cells  Cell area Macro area    Total      Outline              Utilization
=============== ====== ========= ============= ========== ==================== ===========
lane, base      22,000 2,640 um2 3 x 281 um2   3,483 um2  103 x 79 um          42.8%
lane, class-run 23,760 2,851 um2 843 um2       3,694 um2  103 x 79 um          45.4%
context         18,500 2,220 um2 8 x 1,404 um2 13,452 um2 218 x 134 um         46.0%
top (own)       9,000  1,080 um2 none          1,080 um2  channels, 20,520 um2 5.3%
=============== ====== ========= ============= ========== ==================== ===========

A lane of 3,483 um2 at 43% needs 8,100 um2, which at 1.3:1 is 102.6 by 78.9
um, so the lane is 103 x 79 um (8,137 um2). The class-run lane adds 211 um2 of
cells and reaches 45%, below the about 47% that the specification expects
after that drop. The context partition is as wide as the row of two lanes and
one channel, 2 x 103 + 12 = 218 um. At 46% it needs 29,243 um2, which makes it
134 um tall.

The die follows from the outlines and channels of 12 um, the specification's
maximum, between partitions and at the die edge.

============ ==================================== ==========
Direction    Sum                                  Size
============ ==================================== ==========
width        12 + 103 + 12 + 103 + 12             242 um
height       12 + 79 + 12 + 134 + 12 + 79 + 12    340 um
============ ==================================== ==========

The die is 242 x 340 um (82,280 um2), an estimate and an upper bound, since
every channel may be narrower. Cells and macros fill 35% of it. The die is set
once from the measured areas and is then frozen with the outlines and pins for
both revisions.

The first synthesis and placement replaced the estimates. Cells came out at
about 0.17 um2 each after scan swap and repair, so the outlines grew. The
measured figures below are from the placement runs recorded in ``runs/``.
Utilization is counted as the sign-off placement check counts it, cells,
taps and macros over the core area.

=============== ====== ========== ========== ===================== ===========
Level           Cells  Cell area  Macro area Outline               Utilization
=============== ====== ========== ========== ===================== ===========
lane, base      26,328 4,472 um2  843 um2    126.144 x 103.680 um  43.3%
context         21,215 3,685 um2  11,236 um2 264.288 x 127.170 um  46.3%
=============== ====== ========== ========== ===================== ===========

The lane grew from 95.850 um to 103.680 um tall when its descriptor FIFO went
from 8 to 32 packets, which keeps it at 43% and puts its ratio at 1.22:1. The
context partition is as wide as two lanes and the 12 um channel between
them. With about 8% more cells the class-run lane fills about 46% of the
same outline.

The die is 287.712 x 367.200 um. Its channels are listed below, each at most
12 um as the specification requires.

==================================== ===========
Channel                              Width
==================================== ===========
west edge to lanes and context       11.664 um
between the two lane columns         12.000 um
east edge                            11.760 um
south edge to lanes 2 and 3          9.720 um
lanes 2 and 3 to context             10.260 um
context to lanes 0 and 1             10.530 um
lanes 0 and 1 to north edge          2.160 um
==================================== ===========

10.2 Placement
--------------

The floorplan follows the data flow from west to east. The context partition
sits in the center. Lanes 0 and 1 are placed above it in R0 and lanes 2 and 3
below it in MX, lanes 0 and 2 in the west column. Every lane's ``ctx_`` edge
then faces the context partition and lines up with its port group. The top
logic sits in the channels: ingress and dispatch in the west channel, egress
in the east channel and the register port in the south channel.

The macros have the following views. Their pins lie on the left edge on M4 and
they block M1 to M4. Their Liberty has one set of figures for every corner.

====================== ================ =========== ============= ==========
Macro                  Size             Read access Setup, hold   Area
====================== ================ =========== ============= ==========
``fakeregfile_128x64`` 8.36 x 33.6 um   218 ps      50 ps, 50 ps  281 um2
``fakeram_256x128``    16.72 x 84.0 um  218 ps      50 ps, 50 ps  1,404 um2
====================== ================ =========== ============= ==========

In a lane the two buffer SRAMs are stacked at the west edge with their pins
facing east (MY), 67.2 um of the 79 um height. The event SRAM stands at the
east edge with its pins facing west (R0). The grammar and the context-load mux
sit at the middle of the south edge, next to the ``ctx_`` pins.

In the context partition the eight banks stand in one row across the middle,
133.8 um wide and 84 um tall. They are placed as four mirrored pairs whose pin
edges face a shared logic channel, which leaves about 14 um for each of the
four channels and the two ends. The north band of 25 um serves lanes 0 and 1
and the south band serves lanes 2 and 3.

10.3 Pins
---------

The pins of each level are placed on the edges below, each partition in its
own frame.

============ ====== ================================================ =====
Level        Edge   Ports                                            Pins
============ ====== ================================================ =====
lane         west   ``in_``, ``done_valid``                          150
lane         east   ``event_``                                       66
lane         south  ``ctx_`` (271), ``cfg_`` at the west end (78),   362
                    clock, reset, ``idle`` and test (13)
context      north  ``ctx0_``, ``ctx1_``                             542
context      south  ``ctx2_``, ``ctx3_``, clock, reset, ``idle``     555
                    and test
slice        west   payload ``pl_``                                  149
slice        east   results ``rs_``                                  66
slice        south  register port ``rg_``                            80
============ ====== ================================================ =====

The busiest edge, the lane's south edge, has 362 pins on 103 um. That is one
pin in about 6 of the 2,145 vertical tracks of M5 at its 48 nm pitch.

10.4 Routing and power grid
---------------------------

Partitions route on M1 to M6 and bring their supply pins out on M6. The top
routes signals up to M7 and carries its grid on M7 to M9. The top's grid is
fed at points on a regular pitch that stands for the chip grid above it.

The static IR limit of 3% on each rail is shared between the levels, since
their drops add. It is split as 1% inside each partition and 2% in the top,
which is 7 mV and 14 mV at the nominal 0.7 V. The SRAMs are counted at 2.0 mW
for each two-port macro and 3.5 mW for each bank, which gives the loads below.
These figures rest on typical-only SRAM models and are estimates.

=========== ============ =================== ========================
Level       SRAM power   Current at 0.7 V    Per 1,000 um2 of outline
=========== ============ =================== ========================
lane        6.0 mW       8.6 mA              0.74 mW
context     28.0 mW      40.0 mA             0.96 mW
slice       52.0 mW      74.3 mA
=========== ============ =================== ========================

The context partition has the densest SRAM load of the three levels.


11. Budgets
===========

The timing budgets are listed below with the time left inside the level in the
port's clock period, before the 27 ps setup uncertainty.

=============================== ========================================= ========================
Budget                          Value                                     Left inside
=============================== ========================================= ========================
top payload ports               400 ps outside, input and output          488.8 ps
top result ports                355 ps outside, input and output          533.8 ps
top register port               2.5 ns outside on 5.0 ns, both ways       2,500 ps
partition ports                 65% of the period outside, 35% inside     311.1 ps
SRAM read path                  218 ps access, 239.8 ps with 10% derate   649.0 ps
SLVT cells                      at most 35% of cells at every level
=============================== ========================================= ========================

Every top and partition port is registered at the pin, so the inside share of
a port holds one flop and the wire to the pin. The outside share of a
partition port, 577.7 ps, covers the wire across a channel and the registered
feed in the top. SRAM read data is registered before any logic.

The macros' hold of 50 ps, with 10% derate and 8 ps uncertainty, needs 63 ps
at an SRAM input pin. A flop at FF gives about 15 to 20 ps of clock to output
(an estimate), which would leave about -45 ps on some 2,000 macro input pins
and cost thousands of hold buffers. The SRAM clock pins are therefore clocked
about 50 ps ahead of the registers that drive them. This leaves +2 to +7 ps of
hold and takes 50 ps from the setup paths into the macros, which keep about
750 ps. The first clock-tree run reports the macro clock arrivals, the hold
slack at the macro pins at FF and the hold buffer count.


12. Throughput
==============

12.1 Condition for 16 bytes a cycle
-----------------------------------

The slice carries 16 bytes a cycle with ``rs_ready`` = 1 when all of the
following hold.

* Each lane is offered at most 4 bytes a cycle, for example 4 or 8 equal flows
  interleaved packet by packet.
* Packets are 64 to 2,048 bytes in whole beats.
* Reported tokens average at most one per 16 bytes, with bursts within 128
  events a lane.
* During an event burst, a lane's packets in flight come from at most 8
  flows.

The four lanes scan 4 bytes a cycle each, which matches one 16-byte beat a
cycle when no lane is offered more than its share. A packet of at most 2,048
bytes fits the lane buffer whole, so the input never waits for a lane to scan
the packet that it is receiving. Whole beats keep every input cycle at 16
bytes. A 64-byte packet takes 16 scan cycles, more than the 9 that hide a
context load. At 16 bytes a cycle, one event per 16 bytes is one event a
cycle, which is what the egress sends, and a burst of 128 events fits a lane's
event SRAM. The markers are removed without a result cycle (Section 7.2).

A packet stays in flight until the egress has sent its last event. During an
event burst the egress gives each lane one event in four cycles, so a lane's
128 events leave in 512 cycles, in which the lane receives 32 packets of 64
bytes. A packet is done, and leaves the lane's descriptor FIFO, once its
save is acknowledged after its scan. Short packets that arrive while a lane
still scans a long one wait in its buffer, up to 32 packets of 64 bytes
behind 2,048 bytes. The descriptor FIFO is therefore 32 entries deep, and
the in-flight FIFO 48, which covers both at once with room for the pipeline.
The flow tables hold 8 flows, so a burst keeps the full rate while a lane's
packets in flight come from at most 8 flows.

12.2 Rates outside the condition
--------------------------------

Outside the condition the slice gives the rates below.

================================ ================= ==========================================
Traffic                          Bytes a cycle     Cause
================================ ================= ==========================================
5 equal busy flows               10                two flows share a lane and cannot move
4,096-byte packets               8                 the lane buffer fills and the input stalls
9,000-byte packets               about 5           the lane buffer fills and the input stalls
================================ ================= ==========================================

With five equal flows, four take the four lanes and the fifth joins one of
them. Both flows on that lane always have a packet in flight, so neither
moves, and the lane carries 2/5 of the traffic at 4 bytes a cycle. The slice
then settles at 4 / (2/5) = 10 bytes a cycle.

A packet of P bytes larger than the buffer can only enter as fast as the lane
scans the part that does not fit. It takes at least (P - 2,048) / 4 cycles, so
the rate is at most 4P / (P - 2,048) bytes a cycle. This gives 8 for
4,096-byte packets and 5.2 for 9,000-byte packets.


13. Class-run revision
======================

The class-run revision adds four class-run tokens to each lane. A class-run
token matches a run of bytes that all lie within up to two byte ranges, and
its length must be between a minimum and a maximum. The grammar grows from 32
to 36 states, and every flow context keeps one run counter for each class-run
token. The registers, context bits and event fields that the revision uses
are reserved in the base revision, and its ID value is given in the
Hailstone-PPS Interface, Section 4. The token format still awaits the
customer's approval, so the base revision ships without class-run tokens, and
both revisions are delivered.

The revision is an RTL and testbench patch applied to a copy of the design.
The lane is implemented again inside the frozen outline, macros and pins, the
context partition is reused and the top is routed again. Both revisions sign
off on the same outlines and pin placement, and the run records give the lane
utilization and the grammar loop's worst slack of each.

While no class-run token is enabled, no run is a candidate and every byte
sets the run counters to 0, so the selection, the grammar, the events and the
saved contexts are those of the base revision.

13.1 Class-run tokens
---------------------

Class-run token c, for c = 0 to 3, has token index 28 + c. The class-run
tokens share the 5-bit token field of the STATE entries and of the event with
the literal tokens, which keep indices 0 to TOKENS-1. Together they must
number at most 32, so ``TOKENS`` is at most 28 in this revision, and the
indices from ``TOKENS`` to 27 are never accepted. The class-run tokens are
programmed through the CLASS registers, and the TOKEN entries of indices 28
to 31 stay reserved.

A class-run token has two byte ranges, each with a low bound, a high bound
and an enable, and a minimum and a maximum run length. A byte belongs to
class c when token c is enabled and the byte lies in one of its enabled
ranges. The encoding and the rule that enables a token are given with the
registers in the Hailstone-PPS Interface, Section 4. The run lengths are 6-bit
fields, so the largest maximum is 63, the largest count that a run counter
holds. The minimum is at least 2, so that every accepted token is at least 2
bytes long, as a literal token is (Section 13.3).

13.2 Runs
---------

Each flow keeps one counter for each class-run token. Counter c holds the
number of bytes in the current run of class c, counted only over bytes that
lie after the last byte of the last accepted token. Runs are taken byte by
byte in stream order, together with the selection of Section 13.3. At each
byte p of a flow the following steps are applied in order.

1. Counter c is incremented if byte p belongs to class c and is set to 0 if
   it does not.
2. The run of class c ends at p if counter c is not 0 and at least one of
   these holds: the counter is at or above the maximum, byte p + 1 of the
   flow does not belong to class c, or p is the last byte of a packet with
   ``pl_flow_end``.
3. A run of an enabled token that ends at p with a count of at least the
   minimum is a candidate at p, and its length is the count. A shorter run
   makes no token.
4. The selection of Section 13.3 is made at p. If it accepts a token, every
   counter is set to 0.
5. Once the decision at p is made, a counter at or above the maximum is set
   to 0 whether or not its run was accepted, and the next byte of the class
   starts a new run.

The cases in which a run ends are summarized below.

================================================ ==================================================================
Run meets                                        Outcome
================================================ ==================================================================
a byte outside its ranges                        the run ends at the byte before it, with a token if it is long
                                                 enough and wins the selection
its maximum                                      the run ends at the byte where the count reaches the maximum, and
                                                 the next byte of the class starts a new run
the end of a packet without ``pl_flow_end``      the run goes on, and its count is carried to the flow's next packet
the end of a packet with ``pl_flow_end``         the run ends at the flow's last byte, with a token if it is long
                                                 enough and wins the selection
a token accepted at one of its bytes             the run ends without a token, and counting starts again at the
                                                 next byte
================================================ ==================================================================

The byte after the last byte of a packet without ``pl_flow_end`` is the first
byte of the flow's next packet, which the lane does not hold when it scans the
packet. The decision whether a run ends at the last byte is therefore left
open, also for a run that reaches its maximum there, because a longer run of
another class may still end at the same byte. The counters are saved with the
context, or carried to the next packet in the lane, with these runs still
counted. The open decision is made in the first scan beat of the flow's next
packet, from the counters and that packet's first byte, before the packet's
own bytes are taken. A literal token that ends at the last byte is decided in
its own packet, because literal tokens are taken first (Section 13.3). When
it is accepted it sets every counter to 0, and no decision is left open.

A packet with ``pl_flow_new`` starts from the initial context, whose counters
are 0. If the slot still had an open flow, that flow ends at this packet, and
the decisions left open at its last byte are not made, so its runs make no
token. The same holds for a flow that loses its next packet to a core reset.

13.3 Selection
--------------

Class-run tokens and literal tokens form one token stream, and accepted tokens
never overlap, as in the base revision (Hailstone-PPS Interface, Section 6.2).
Positions are taken in stream order. Let e be the last byte of the last
accepted token of either kind. The rule at position p is the following.

1. If literal tokens match at p and start after e, the longest is accepted,
   and on a tie the one with the lowest index.
2. Otherwise, if runs are candidates at p, the longest is accepted, and on a
   tie the one with the lowest c.
3. If a token was accepted, e becomes p.

A run counts only bytes after e, so every run candidate starts after e. A
literal token is taken before a run that ends at the same byte because the
literal decision at the last byte of a packet must be made without the next
packet's first byte. The same order applies inside a packet, so that packet
boundaries do not change the result. A literal token that ends inside a run,
or at its last byte, cuts the run, and the run's bytes up to the literal token
make no token. Runs of classes whose ranges overlap are selected under the
same rule, so a run that ends first cuts a longer run of another class that
is still going on. Two runs that end at the same byte cannot both be accepted,
since they share that byte. After a run is accepted, a run of another class
that ends later in the same beat counts only the bytes after it, and it is
accepted if that count reaches its minimum. The gap field of the context counts
the bytes after e whichever kind of token was accepted last.

Every accepted token is at least 2 bytes long and tokens do not overlap, so at
most two tokens end in a scan beat, and the grammar applies both in one cycle
as in the base revision. The first scan beat of a packet that continues a
flow is the exception, because it also takes the decisions left open at the
previous packet's last byte. A class-run token accepted there, followed by
tokens that end at bytes 1 and 3 of the packet, would make three tokens in the
beat. In that case the token that ends at byte 3 is not accepted, and the
selection goes on as if it had not matched, so it makes no event and is not
unexpected. This is the only case in which the packet boundaries of a flow
change its token stream, and it is a known weakness of the revision.

The events of a flow follow the stream order of their tokens' last bytes. A
class-run token that ends at the last byte of a packet without
``pl_flow_end`` is reported with the flow's next packet, as its first event,
before the events of that packet's own bytes. The order between events of
different flows is free, as in the base revision.

13.4 Grammar
------------

The grammar state S has 36 bits. The next state for an accepted token t,
literal or class-run, is formed as in the Hailstone-PPS Interface, Section
6.3, with i and j taken over 0 to 35.

.. code-block:: text

   next[j] = (token[j] == t) & (start[j] | OR over i = 0 to 35 of (S[i] & follow[i][j]))

FOLLOW[i] gives follow[i][j] for j = 0 to 31 and FOLLOW_HI[i] gives it for
j = 32 to 35, for every state i from 0 to 35. STATE[j] gives token[j],
start[j] and report[j] for j = 0 to 35. States 32 to 35 are ordinary states.
Any token can enter them, literal or class-run, and a class-run token can
enter any state. A token is expected if next is not 0. It makes a type 0
event when an entered state has its report bit set, and the event holds the
lowest such state, 0 to 35. An
unexpected class-run token leaves S unchanged and makes a type 1 event when
the lane's copy of CONTROL.unexpected_en is 1, as a literal token does.

The loop keeps the form of Section 5.2. Two rounds of a 36-way AND-OR, the
keep test and the context-load mux are applied in one cycle. The state
register and its fanout copy grow to 36 bits, and the context-load mux takes
bits 35:0 of the context word. A decision left open at the previous packet's
last byte becomes one of the beat's two picks, so it adds no round.

13.5 Registers and reset
------------------------

The revision uses FOLLOW_HI, the FOLLOW and STATE entries of states 32 to 35,
and the CLASS registers (CLASS_R0, CLASS_R1 and CLASS_LEN), at the addresses
and with the fields given in the Hailstone-PPS Interface, Section 4. They are table registers. A write to them
is accepted only while CONTROL.enable is 0 and STATUS.busy is 0, and it meets
no packet (Hailstone-PPS Interface, Section 7.3). Reads are answered from lane
0.

These registers are configuration, like the token and state tables. They are
undefined after power-up, a core reset leaves them as they are, and they must
be written before enable is set. A program for the base revision runs on the
class-run revision unchanged once it also writes 0 to the CLASS registers,
to FOLLOW_HI and to the FOLLOW and STATE entries of states 32 to 35. This disables every
class-run token and leaves states 32 to 35 unreachable.

The run counters are flow state. A core reset drops the counters of the
packets in flight in a lane, together with those packets, and the counters
in the context store survive with their contexts (Hailstone-PPS Interface,
Section 7.7). A register port reset changes neither the counters nor the
class-run registers. A class-run token can be rewritten while flows are open
between their packets. A counter saved under the old setting is then taken
with the new one, and the decisions left open at the previous packet's last
byte are made with the new setting. A run whose count is at or above the new
maximum therefore ends there, and its length can exceed that maximum.

13.6 Context and events
-----------------------

Counter c is kept in bits 99+6c+5 to 99+6c of the context word (Hailstone-PPS
Interface, Section 5.2). The lane saves the counters with the rest of the
context at the end of every packet without ``pl_flow_end``. The saved value is
the count after the packet's last byte, with the runs whose decision is left
open at that byte still counted, so a saved counter can hold its maximum. A
counter is 0 when a token was accepted at the last byte. A packet takes the
counters from the loaded context, from the lane's copy or carried over in the
scan core, by the rules of Section 5.3, and a packet with ``pl_flow_new``
starts with every counter at 0. The base revision writes 0 to the counter
bits and ignores them on a load.

The event of a class-run token has the format of the Hailstone-PPS Interface,
Section 5.1, with the fields below. Every field that the table does not name
is as for a literal token.

======= ========= ==========================================================================
Bits    Field     Contents for class-run token c
======= ========= ==========================================================================
48:44   token     28 + c
43:38   state     lowest reported entered state, 0 to 35 (type 0), 63 (type 1)
37:24   offset    offset of the run's last byte in the packet that reports the token, 16,383
                  (0x3FFF) when that byte is the last byte of the flow's previous packet
23:6    (none)    0
5:0     length    the run length, 2 to 63
======= ========= ==========================================================================

A packet holds at most 16,383 bytes, so no byte of the reporting packet has
offset 16,383. Events of literal tokens keep bits 5:0 at 0, and their state
field can also hold states 32 to 35.

13.7 Implementation
-------------------

A run that ends at byte 3 of a scan beat is decided with byte 0 of the next
beat. The lane therefore passes every scan beat to the scan core together
with the next byte of its packet, and the read stage holds the last beat of a
buffer word until it has read the packet's next word. The last beat of a
packet carries no next byte. A packet enters the buffer at up to 16 bytes a
cycle and is scanned at 4, so a beat waits only when the lane has caught up
with a packet that is still arriving. The wait costs latency only, since the
lane would wait for that word one cycle later in any case. If the hold
takes a pipeline stage, SCAN_LATENCY grows from 6 to 7, which is within the
bound of 8 in Section 5.3.

The grammar loop grows from 32 to 36 states. Each next-state bit has an
AND-OR over 36 states instead of 32, and each state bit drives 36 columns of
the follow matrix instead of 32. That is at most one more gate level in each
of the two rounds and an eighth more load on each state bit, which the 60 ps
kept at placement in the base revision (Section 5.2) is meant to cover. The
base lane closed the loop at placement with +114.8 ps in run L5. The select
stage gains 80 byte comparators (4 tokens, 2 ranges of two bounds, 5 bytes
of each beat), the run counters and the decision at the previous packet's
last byte. Its loop through the gap and the counters lies outside
``grammar_loop`` and has its own register stage.

The revision's lane is estimated from the measured base lane of run L5 and
the growth of about 8%. The frozen outline is 130.464 x 100.170 um, and the
die-to-core margins of 2.16 um at the sides and 1.08 um at the top and bottom
leave a core of 126.144 x 98.010 um (12,363 um2). In run L5 the base lane's
cells, taps and macros filled 43.3% of a core of 12,368 um2, which is 5,355
um2. The estimates are listed below.

=============== ============ =========== =================== ===========
Lane            Placed cells Cell area   Cells, taps, macros Utilization
=============== ============ =========== =================== ===========
base, run L5    26,328       4,472 um2   5,355 um2           43.3%
class-run       about 28,400 4,830 um2   5,713 um2           46.2%
=============== ============ =========== =================== ===========

The class-run lane is thus expected at about 46%, in line with the
specification's about 47%. These figures are estimates until the revision's
first placement replaces them.

The throughput condition of Section 12.1 holds unchanged with class-run tokens
enabled. Reported class-run tokens count among the reported tokens of that
condition, and a beat still makes at most two events. The sustained workload
with class-run tokens enabled must carry at least 16.0 bytes a cycle.

13.8 Cases to verify
--------------------

The rules above are exercised by the following cases, besides the base
revision's testbench runs repeated with class-run tokens enabled.

* A run across a packet boundary that ends at the next packet's first byte
  (offset 16,383), and one that goes on into the next packet.
* A run that reaches its maximum inside a packet, at a packet's last byte and
  across a boundary, and the new run that follows it.
* Runs at a flow end, shorter and longer than the minimum.
* A packet with ``pl_flow_new`` on a slot whose flow has a decision left open.
* A literal token and a run that end at one byte, and a literal token inside
  a run.
* Two classes with overlapping ranges whose runs end at one byte, with equal
  and with different lengths.
* The first-beat case of Section 13.3, with a run left open at the previous
  packet's last byte and 2-byte tokens at bytes 0 to 1 and 2 to 3.
* Disabled settings: minimum 0 or 1, maximum below minimum, no range enabled,
  and a range with its low bound above its high bound.
* A program for the base revision, with the class-run registers at 0, which
  must give the base revision's events.
* The sustained workload with class-run tokens enabled, at 16.0 bytes a cycle.


14. References
==============

The following papers describe the matcher, the grammar and the context swap
that this design builds on.

* J. Moscola, Y. H. Cho and J. W. Lockwood, "Implementation of Network
  Application Layer Parser for Multiple TCP/IP Flows in Reconfigurable
  Devices", International Conference on Field Programmable Logic and
  Applications, 2006.
* Y. H. Cho and W. H. Mangione-Smith, "High-Performance Context-Free Parser
  for Polymorphic Malware Detection".
