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

The slice was planned at 115,500 cells and 20 macros. With ``TOKENS`` at 16,
the bottom of its range, synthesis gives 124,978 cells and the 20 macros, and
the final layout holds 174,347 instances, taps included and fill left out.
The planned sizes are replaced by these measured figures, which
``scripts/cell_counts.py`` gives from the synthesis reports and the final DEF
of each level (layouts L7, C6 and R10 of the clean run at ``cdd90d4``). The counts below include the macros
and, at the top, the five partition instances. Logic under synthesis names
covers the synthesized cells as resized by repair, less the buffers that
repair removed, plus cells that the flow names after an existing instance.

======= ====== ========= =========================== ====== ========== ============ ============== =======
Level   Copies Synthesis Logic under synthesis names Taps   Clock tree Hold buffers Repair buffers Placed
======= ====== ========= =========================== ====== ========== ============ ============== =======
lane    4      23,806    23,764                      1,514  232        1,285        2,190          28,985
context 1      16,701    16,056                      3,476  464        4,263        4,244          28,503
top     1      13,053    12,839                      7,134  292        1,820        7,819          29,904
slice          124,978   123,951                     16,666 1,684      11,223       20,823         174,347
======= ====== ========= =========================== ====== ========== ============ ============== =======

Scan adds no cell: every flop is swapped for its scan twin in place, and the
chains are stitched through the flops' own scan inputs. It adds area instead,
since a scan flop is larger. Taps are the well taps and the end caps of
every row, and the top's rows, cut around the five partitions, have the most
ends. The class-run revision was planned at about 8% more lane, and its
lane synthesizes to 29,313 cells, 23% more, so that its slice places 200,485
instances (section 13). The
sign-off limits allow each level twice its planned cells.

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
request and acknowledge levels of the register port and the register port's
synchronized reset, each through a two-flop synchronizer, and the access and
result words. The access words (write flag, address and data) are held
stable while the request is high, and the result words (read data and error)
while the acknowledge is high, and both are captured without a synchronizer.
The register port reset needs a ``reg_clk`` period of at least twice the
``clk`` period (Section 4.2).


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
host is given in the Hailstone-PPS Interface, Section 7.5. It holds when the
``reg_clk`` period is at least twice the ``clk`` period, which the following
count gives.

Let Tr and Tc be the ``reg_clk`` and ``clk`` periods. Every crossing wire is
bounded by one ``clk`` period (Hailstone-PPS Integration, Section 5.3),
so a level that changes after an edge of its own clock is at the output of
the two-flop synchronizer that takes it at most Tc of wire and two periods of
the receiving clock later. Let R1 be the ``reg_clk`` edge after which the
front end's synchronized reset is low, and R2 the next edge, at which the
front end's reset takes effect and its request level falls.

* The core starts no access once it sees the reset, at most Tc + 2 Tc after
  R1, but can start one at that edge on the request level that it still
  sees. The front end's held access words follow the pins from R1 + 2 Tr on.
  That access has its own words only if 3 Tc is less than 2 Tr, or Tr is
  more than 1.5 Tc.
* The core can finish an access and raise the acknowledge until it sees the
  request low, at most 3 Tc after R2. The front end's synchronizer shows
  that acknowledge at most Tc + 2 Tr later. With ``reg_rst_n`` low for the
  shortest pulse, three rising edges of ``reg_clk``, the front end releases
  at R2 + 3 Tr and raises its next request at R2 + 5 Tr at the earliest. Its
  synchronizer must show the cut access's acknowledge by the edge before,
  R2 + 4 Tr, so that the front end waits for that acknowledge to fall and
  does not take it for the next access. That needs 4 Tc + 2 Tr at most
  4 Tr, or Tr at least 2 Tc.

The limit is therefore a ``reg_clk`` period of at least twice the ``clk``
period, 1,777.6 ps at a ``clk`` period of 888.8 ps. The rated periods, 5.0 ns
and 888.8 ps, are 5.6 apart. With a faster ``reg_clk`` the core can carry out
a cut access with the words that the host drives after it, or answer the next
access with the cut one's result. The handshake itself needs no relation
between the clocks, since each side holds its words while their level
crosses.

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
Events     The events of a beat, up to two, are packed into one word with the count of the
           packet-end markers before them and written to the event SRAM (128 words). An output
           register drives the event port.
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
byte is scanned for a packet with ``pl_flow_end``. At the end of every packet
the lane sends a packet-end marker after the packet's last event, counted on
its next item (Section 7.2).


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
longest ago. A packet starts on a lane when its first beat is dispatched to
it. The four lanes are ranked by that order. After reset lane 3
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
event a cycle. A lane sends one item every two cycles, and its packet-end
markers ride on its items as a count of the markers before each item
(Hailstone-PPS Interface, Section 2.3). The lane keeps waiting markers in a
counter and writes them with its next queue word of events. It writes a word
of markers alone only when 15 wait and another packet ends, or when nothing
else is on its way to the event port. A marker therefore takes an event port
cycle of its own only in such a word, and events written after the word wait
for that cycle. The egress counts an item's markers in the
item's first cycle at the head of its skid buffer, and removes an item of
markers alone there in the same cycle, so a marker never takes a cycle of
``rs_data``. Both matter because the throughput condition leaves no spare
result cycles for markers, and because the four lanes can reach the markers
of their silent packets in the same cycles while the result port waits for
their events (Section 12).

A packet retires when its lane has raised ``done_valid`` and the egress has
counted the packet's marker, which it does once every event of the packet
has left the lane's skid buffer for the two-entry result queue. Up to two of
the packet's events can then still wait in that queue at ``rs_data``.
Retirement frees the packet's entry in the in-flight FIFO, so a flow moves to
another lane only after all its events have entered the result queue, ahead
of any event of the flow's later packets. A flow's events therefore keep
their order on ``rs_data``.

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
lane, base      26,317 4,467 um2  843 um2    130.464 x 100.170 um  43.3%
context         21,822 3,821 um2  11,236 um2 272.928 x 123.120 um  46.7%
=============== ====== ========== ========== ===================== ===========

The lane grew from 95.850 um to 103.680 um tall when its descriptor FIFO went
from 8 to 32 packets, which put its ratio at 1.22:1. It was then outlined
again near 1.3:1 at the same area. Its width is a whole number of sites and,
with the 12 um channel, of M5 tracks, and its height a whole number of rows,
which gives 130.464 x 100.170 um (13,068.6 um2, 1.302:1). The context
partition is as wide as two lanes and the channel between them, 272.928 um,
and 123.120 um tall for the same area as before (33,602.9 um2). The
revision's lane, with about 8% more cells, is estimated in section 13.

The die is 296.352 x 357.210 um (105,860.9 um2). Its channels are listed
below, each at most 12 um as the specification requires.

==================================== ===========
Channel                              Width
==================================== ===========
west edge to lanes and context       11.664 um
between the two lane columns         12.000 um
east edge                            11.760 um
south edge to lanes 2 and 3          11.070 um
lanes 2 and 3 to context             10.260 um
context to lanes 0 and 1             10.260 um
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
event SRAM. The markers take no result cycle, and an event port cycle only
as a word of markers alone, which a lane writes when 15 wait and another
packet ends or when it has nothing else to send (Section 7.2).

A packet stays in flight until its last event has left its lane's skid
buffer in the egress (Section 7.2). During an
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
4,096-byte packets               7.3               the lane buffer fills and the input stalls
9,000-byte packets               5.0               the lane buffer fills and the input stalls
================================ ================= ==========================================

With five equal flows, four take the four lanes and the fifth joins one of
them. Both flows on that lane always have a packet in flight, so neither
moves, and the lane carries 2/5 of the traffic at 4 bytes a cycle. The slice
then settles at 4 / (2/5) = 10 bytes a cycle.

A lane lowers ``in_ready`` when fewer than 12 of its 128 buffer words are
free (Hailstone-PPS Interface, Section 2.1), so it holds at most
2,048 - 12 x 16 = 1,856 bytes of a packet ahead of its scan. A packet of P
bytes larger than that can only enter as fast as the lane scans the part that
does not fit. It takes at least (P - 1,856) / 4 cycles, so the rate is at most
4P / (P - 1,856) bytes a cycle. This gives 7.3 for 4,096-byte packets and 5.0
for 9,000-byte packets.


13. Class-run revision
======================

The class-run revision adds four class-run tokens to each lane. A class-run
token matches a run of bytes that all lie within up to two byte ranges, and
its length must be between a minimum and a maximum. The grammar grows from 32
to 36 states, and every flow context keeps one run counter for each class-run
token. The registers, event fields and stream rules of the revision are given
in the Hailstone-PPS Interface, Sections 4, 5 and 6.5. They use registers,
context bits and event fields that the base revision reserves. The token
format still awaits the customer's approval, so the base revision ships
without class-run tokens, and both revisions are delivered.

The revision is an RTL and testbench patch applied to a copy of the design.
The lane is implemented again inside the frozen outline of Section 10.1, with
the same macros and pins. The top is synthesized again, because its register
decode and ID value change (Section 13.5), and the new netlist is placed,
routed, checked for equivalence and signed off as the base top is. The
context partition is reused as built. Both revisions sign off on the same
outlines and pin placement, and the run records give the lane utilization and
the grammar loop's worst slack of each.

While no class-run token is enabled, no run is a candidate and every byte
sets the run counters to 0, so the selection, the grammar, the events and the
saved contexts are those of the base revision.

13.1 Class-run tokens
---------------------

Class-run token c, for c = 0 to 3, has token index 28 + c. The class-run
tokens share the 5-bit token field of the STATE entries and of the event with
the literal tokens, which keep indices 0 to TOKENS-1. Together they must
number at most 32, so ``TOKENS`` is at most 28 in this revision, and the
indices from ``TOKENS`` to 27 are never accepted. The TOKEN entries of
indices 28 to 31 stay reserved.

The run lengths are 6-bit fields, so the largest maximum is 63, which is also
the largest count that a run counter holds. The minimum is at least 2, so
every accepted token is at least 2 bytes long, as a literal token is. Tokens
of at least 2 bytes that do not overlap end at most twice in a scan beat,
which is what the grammar loop of Section 5.2 applies in one cycle.

13.2 Runs in the scan core
--------------------------

The select stage keeps the four run counters of the flow being scanned in
registers beside the gap, and applies the steps of the Hailstone-PPS
Interface, Section 6.5, to the four bytes of each beat. The window stage
finds the class bits of the four bytes and of the next byte of the stream
with 80 byte comparators (4 tokens, 2 ranges of two bounds, 5 bytes). The
next byte decides whether a run ends at byte 3 of the beat. Inside a packet
it is byte 0 of the next beat, which the read stage passes with the beat
(Section 13.7).

At the last byte of a packet without ``pl_flow_end`` the next byte is the
first byte of the flow's next packet, which the lane does not hold when it
scans the packet. The class-run decision at that byte is therefore left open.
The counters are saved with the context, or carried to the next packet in the
lane, with the open runs still counted, so a saved counter can hold its
maximum. A literal token that ends at that byte is decided in its own packet,
because literal tokens come first at a byte. When it is accepted it clears
every counter, and no decision is left open.

The open decision is the boundary decision. It is made when the flow's next
packet starts, from the saved counters and gap, the class registers and byte 0
of that packet, before the packet's own bytes are taken. A run that it
accepts is the packet's boundary token. A packet with ``pl_flow_new`` starts
from the initial context, whose counters are 0, and makes no boundary
decision.

A packet starts from a context word when it is loaded, takes the lane's copy
or is handed an end context (Section 5.3), and is carried otherwise. The two
starts place the boundary decision and the boundary token's grammar round as
follows.

============= ============================================ ====================================================
Start         Boundary decision                            Grammar round of the boundary token
============= ============================================ ====================================================
context word  in the window stage, from the counters and   on the word's state, between the second and third
              gap of the word                              registers of the load path, outside the loop
carried       in the select stage, from the counters and   in the grammar cycle before the packet's first
              gap after the previous packet's last beat    beat, as a pick of the pipeline slot ahead
============= ============================================ ====================================================

In both cases the select stage takes the first beat's own bytes with the gap
and counters that the boundary decision leaves.

13.3 Selection and the boundary token
-------------------------------------

The select stage takes the positions of a beat in stream order under the
rule of the Hailstone-PPS Interface, Section 6.5, literal tokens first at a
byte and then the longest run. A beat has at most two tokens of its own. A
packet's first beat can also have a boundary token, which ends at the
previous packet's last byte, so three tokens can be accepted from the five
bytes that run from that byte to byte 3. All three are accepted. The grammar
applies the boundary token in an earlier cycle than the beat's own tokens
(Section 13.4), so no grammar cycle applies more than two tokens.

The token stream of a flow is therefore the same however the flow is split
into packets, and only the packet that reports an event and its offset
change. The case below shows this with the literal tokens "12" (token 0) and
"34" (token 1) and class-run token 0 (index 28), whose range 0 runs from 0x61
to 0x7A (a to z), with minimum 2 and maximum 63. STATE[0], STATE[1] and
STATE[2] hold tokens 28, 0 and 1, each with start and report set. The bytes
"xyz1234" are sent once as one packet with ``pl_flow_new`` and
``pl_flow_end``, and once as A1 = "xyz" with ``pl_flow_new`` and A2 = "1234"
with ``pl_flow_end``. The events are the following.

===== ===== =========== ==================== ===================================
Token State Stream byte As one packet        As A1 and A2
===== ===== =========== ==================== ===================================
28    0     2           offset 2, length 3   A2, offset 16,383, length 3
0     1     4           offset 4             A2, offset 1
1     2     6           offset 6             A2, offset 3
===== ===== =========== ==================== ===================================

In the single packet the run ends at byte 2 because '1' is outside the class,
and it is accepted in beat 0. "12" and "34" start after it and are accepted
in beat 1. In the split flow the run is open at A1's last byte with a count
of 3. A2's boundary decision sees '1' and accepts the run as A2's boundary
token, and "12" and "34" end at bytes 1 and 3 of A2's first beat. Both flows
give the same tokens and states in the same order, and the grammar ends in
state 2 in both.

13.4 Grammar
------------

The grammar state S has 36 bits. FOLLOW_HI gives the follow bits into states
32 to 35, and a class-run token enters states and makes events as a literal
token does (Hailstone-PPS Interface, Section 6.3). States 32 to 35 are
ordinary states. The loop keeps the form of Section 5.2. Two rounds of a
36-way AND-OR, the keep test and the context-load mux are applied in one
cycle. The state register and its fanout copy grow to 36 bits, and the
context-load mux takes bits 35:0 of the context word.

A boundary token never takes a round in the loop cycle of its packet's first
beat. For a packet that starts from a context word it is applied to the
word's state in one round outside the loop, between the second and third
registers of the load path, which the base revision already has. For a
carried packet it is applied in the grammar cycle before the first beat,
which holds the previous packet's last beat or no beat. A boundary token needs
a run of at least 2 bytes after the last accepted token that ends at the
previous packet's last byte q. No token then ends at q - 1 or q, so that last
beat holds at most one token of its own, which ends at q - 2 or earlier, and
one of the cycle's two picks is free. The boundary token takes the pick after
that token in stream order. The context saved for the previous packet is its
state after its own tokens, without the boundary token.

The boundary token's event is held in a register from its grammar round until
the packet's first beat reaches the events stage, and it is queued with that
beat's events (Section 13.6).

13.5 Registers and reset
------------------------

The revision uses FOLLOW_HI, the FOLLOW and STATE entries of states 32 to 35,
and the CLASS registers (CLASS_R0, CLASS_R1 and CLASS_LEN), at the addresses
and with the fields given in the Hailstone-PPS Interface, Section 4. They are
table registers, written only under the rule of that section, and reads are
answered from lane 0.

The top decodes the register map and holds the ID value (Section 7.3), so
the revision changes the top's netlist as well as the lane's. The RTL
patch changes the modules below.

========================= ===========================================================================
Module                    Change
========================= ===========================================================================
``pps_pkg``               36 states and the revision's ID value
``pps_top_regs``          decode of FOLLOW_HI, of states 32 to 35 and of the CLASS registers, ID value
``pps_lane_scan_tables``  FOLLOW_HI, states 32 to 35 and the CLASS registers, written and read
``pps_lane_read``         the next byte of the packet with each beat, and the hold that waits for it
``pps_lane_scan_window``  class bits of the beat and the next byte, boundary decision on a context word
``pps_lane_scan_select``  run counters and candidates, boundary decision on a carried packet
``pps_lane_scan_grammar`` 36 states, boundary round on the load path, boundary pick in the slot ahead
``pps_lane_scan``         counters in the side band and the load path
``pps_lane_scan_event``   length fields, boundary event register, counters in the end context
``pps_lane_events``       queue word of Section 13.6
========================= ===========================================================================

The egress in the top carries all 64 bits of an event and needs no change.
The top is synthesized again from the patched RTL, and its netlist gets its
own equivalence check, layout and sign-off.

The class-run registers are configuration, like the token and state tables.
They are undefined after power-up, a core reset leaves them as they are, and
they must be written before enable is set. A program for the base revision
runs on the class-run revision unchanged once it also writes 0 to the CLASS
registers, to FOLLOW_HI and to the FOLLOW and STATE entries of states 32 to
35. This disables every class-run token and leaves states 32 to 35
unreachable. A class-run register can be rewritten while flows are open
between their packets, with the outcome given in the Hailstone-PPS
Interface, Section 6.5.

The run counters are flow state. A core reset drops the counters of the
packets in flight in a lane, together with those packets, and the counters in
the context store survive with their contexts (Hailstone-PPS Interface,
Section 7.7). A register port reset changes neither the counters nor the
class-run registers. A boundary token is an event of the packet that reports
it, so a core reset treats it as it treats that packet's other events
(Section 4.1). Its event is valid if it was transferred on ``rs_data`` at or
before E2, and it is lost with the packet otherwise.

13.6 Context and event queue
----------------------------

Counter c is kept in bits 99+6c+5 to 99+6c of the context word (Hailstone-PPS
Interface, Section 5.2). The lane saves the counters with the rest of the
context at the end of every packet without ``pl_flow_end``. The saved value is
the count after the packet's last byte, with the open runs still counted. A
counter is 0 when a token was accepted at the last byte. A packet takes the
counters from the loaded context, from the lane's copy, from a handed-over
end context or carried in the scan core, by the rules of Section 5.3, and a
packet with ``pl_flow_new`` starts with every counter at 0. The base revision
writes 0 to the counter bits and ignores them on a load.

The event of a class-run token has a length field and can have offset 16,383
(Hailstone-PPS Interface, Section 5.1). A packet's first beat can make three
events, one for its boundary token and two for tokens of its own, and
packet-end markers can come before them. The base revision's queue word has
no room for the length fields. The lane keeps the 128x64 event register file and writes
at most one queue word a beat, as in the base revision, in the format below.
The two events of a beat share the beat's offset, and a boundary event occurs
only in a packet's first beat, whose offset is 0. The second token of a beat
starts after the first one ends, so a class-run token in that place is 2 or
3 bytes long.

======= ============ =========================================================================
Bits    Field        Contents
======= ============ =========================================================================
63:60   markers      packet-end markers before the word's events, 0 to 15 (Section 7.2)
59      boundary     1 when the word holds a boundary event
58      valid 1      event 1 is present
57      valid 0      event 0 is present
56:46   slot         slot of the packet
45:34   beat         offset bits 13:2 of the beat's byte 0 when bit 59 is 0. When bit 59 is 1
                     the beat offset is 0, and bits 45:40 hold the boundary event's state
                     field and bits 39:34 its length.
33:32   class        class c of the boundary event, 0 when bit 59 is 0
31:30   position 0   byte of event 0 in the beat, 0 to 3
29      position 1   byte of event 1, 0 for byte 2 and 1 for byte 3
28:24   token 0      token index of event 0
23:18   state 0      state field of event 0
17:12   length 0     length of event 0, 0 for a literal token
11:7    token 1      token index of event 1
6:1     state 1      state field of event 1
0       length 1     1 for a class-run token of 3 bytes, 0 for 2 bytes and for a literal token
======= ============ =========================================================================

A lone event of a beat is held as event 0. When a word is read, the lane
sends its boundary event, event 0 and event 1 in that order, and the first of
them carries the word's markers. A word without events is sent as one item
of markers alone. It
rebuilds each event in the format of the Hailstone-PPS Interface, Section
5.1. Both events take offset bits 13:2 from the beat field. Event 0 takes
bits 1:0 from its position, and event 1 takes 2 plus its position bit. A
class-run token in event 1 has length 2 plus bit 0. The boundary event takes
token 28 + c, offset 16,383 and its length from bits 39:34. A state field of
63 marks an unexpected token, as in the base revision.

13.7 Implementation
-------------------

A run that ends at byte 3 of a scan beat is decided with byte 0 of the next
beat. The lane therefore passes every scan beat to the scan core together
with the next byte of its packet, and the read stage holds the last beat of a
buffer word until it has read the packet's next word. The last beat of a
packet carries no next byte. A packet enters the buffer at up to 16 bytes a
cycle and is scanned at 4, so a beat waits only when the lane has caught up
with a packet that is still arriving. The wait costs latency only, since the
lane would wait for that word one cycle later in any case. If the hold takes
a pipeline stage, SCAN_LATENCY grows from 6 to 7, which is within the bound
of 8 in Section 5.3.

The grammar loop grows from 32 to 36 states. Each next-state bit has an
AND-OR over 36 states instead of 32, and each state bit drives 36 columns of
the follow matrix instead of 32. That is at most one more gate level in each
of the two rounds and an eighth more load on each state bit, which the 60 ps
kept at placement in the base revision (Section 5.2) is meant to cover. The
design review's trial build at 36 states lost 1.9 ps of loop slack at
placement against the base lane in the same outline (Hailstone-PPS Design
Review, Section 2). The boundary token adds no round to the loop. Its round
on the load path is one AND-OR round in a stage of its own, and on a carried
packet its decision feeds the pick register of the slot ahead from the
select stage's counter registers. The select stage's loop through the gap and
the counters lies outside ``grammar_loop`` and has its own register stage. In
a carried packet's first beat the boundary decision lies ahead of the beat's
own selection in that loop. None of these paths has been timed yet, and the
revision's first placement must show them within the clock.

The revision's lane is placed in the core of the frozen outline, which is
126.144 x 98.010 um (12,363 um2). A lower bound of its size comes from the
design review's trial build, which grew only the grammar and the tables of
the base lane to 36 states (Hailstone-PPS Design Review, Section 1, row
R26). Two parts of the revision are added to it at their measured or counted
size, as listed below.

===================================================== ====== ============
Part                                                  Cells  Area
===================================================== ====== ============
trial build, grammar and tables at 36 states, placed  27,547 4,716.0 um2
CLASS registers, 184 scan flops at 0.3645 um2         184    67.1 um2
class comparators, synthesized alone                  733    90.7 um2
lower bound                                           28,464 4,873.8 um2
===================================================== ====== ============

With the trial build's 883 um2 of taps and macros the lower bound is 5,757
um2, which is 46.6% of the core. It leaves out the run counters and their
copies on the load and end-context paths, the longest-run selection, the
boundary decision and its round on the load path, the next byte of each beat,
the boundary event register and the length fields. The revision's lane will
therefore fill more than 46.6% of the core, near or above the about 47% that
the specification expects. A lane near 47% is within the flow's reach,
because the base lane placed at 46.9% of an earlier, smaller outline (run
record "Runs for the second review's cases", Section 3). The revision's first
synthesis and placement replace this bound, and the run table records them.
The lane first synthesized to 30,087 cells and 5,553.8 um2 with its SRAMs
and placed at 51.4% of the core (run CL1). Two changes then took it to
29,396 cells, 5,356.6 um2 and 49.7% (run CL6), with the same function, and
with the packet-end marker count of release 1.2 it has 29,313 cells,
5,352.2 um2 and 49.7% (run CL10). The
select stage decodes each class's minimum and maximum once into the short
run lengths that they admit, instead of comparing a short run's length with
them at each of its 28 uses, and the lane's synthesis puts up to 24
registers behind each clock gate instead of up to 6, which leaves 439
gates of 1,239. The lane still places above the about 47% that the
specification expects, and that target is open. The load path's boundary
round (a full round of 36 states, about 90 um2) and the carried packet's
boundary decision at the head of the select stage's loop (about 60 um2)
are the largest parts that the architecture above fixes.

The boundary token takes no cycle. The read stage issues one scan beat a
cycle as in the base revision, the scan core holds no beat back, and the
grammar applies at most two tokens a cycle. A lane therefore still scans 4
bytes a cycle, a 64-byte packet still takes 16 scan cycles, and the four
lanes carry 16.0 bytes a cycle under the condition of Section 12.1. The event
queue still takes at most one word a beat, and each word holds all events of
its beat, so the issue reserve, the event capacity and the burst rule of
Section 12.1 are those of the base revision. A word can hold three events
instead of two, with the markers before them, and the lane sends one item
every two cycles as before.
Reported class-run tokens, boundary tokens among them, count among the
reported tokens of that condition. The sustained workload with class-run
tokens enabled must carry at least 16.0 bytes a cycle.

13.8 Cases to verify
--------------------

The revision's testbench repeats the base revision's runs with class-run
tokens enabled and adds the runs below, each checked against the reference
model. They are written with the RTL patch.

========================= ==========================================================================
Run                       Case
========================= ==========================================================================
``classrun_split``        A flow sent whole and split at each byte from three before to three after
                          a run's end, with 2-byte literal tokens at bytes 0 to 1 and 2 to 3 of the
                          second packet. The second packet is carried, takes the lane's copy, is
                          handed an end context and is loaded. Each split must give the tokens and
                          states of the whole flow in the same order.
``classrun_first_beat``   A boundary token and a literal token at bytes 0 to 1, followed by a
                          literal token and a run that both end at byte 3, and the same with a
                          3-byte literal token at bytes 2 to 4.
``classrun_runs``         Runs at their maximum inside a packet, at a packet's last byte and across
                          a boundary. Runs at a flow end shorter and longer than the minimum. A
                          literal token inside a run and at its last byte. Two classes with
                          overlapping ranges whose runs end at one byte, with equal and different
                          lengths. ``pl_flow_new`` on a slot with an open run, and a class-run
                          register rewritten while a flow has an open run above the new maximum.
``classrun_dense_events`` Two runs of different classes end in every beat in reported states, and
                          every packet's first beat has a boundary token, so first-beat words hold
                          three events, which one-beat packets end with. Every event field is
                          checked.
``classrun_event_burst``  The event_burst run with its bursts made of the runs of
                          classrun_dense_events, at least 16.0 bytes a cycle.
``classrun_core_reset``   The core_reset run with the reset placed at each edge from the first beat
                          of a packet with a boundary token until that token's event has left.
``classrun_registers``    Every address of the revision written and read, ID, FOLLOW_HI bits 31:4,
                          the reserved 0x403, 0x407, 0x40B and 0x40F, and the disabled settings
                          (minimum 0 or 1, maximum below minimum, no range enabled, a range with its
                          low bound above its high bound). A base program with the class-run
                          registers at 0 must give the base revision's events.
``classrun_workload``     The sustained workload with class-run tokens enabled and boundary tokens
                          at packet ends, at least 16.0 bytes a cycle.
========================= ==========================================================================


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
