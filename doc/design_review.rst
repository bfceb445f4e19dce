===========================
Hailstone-PPS Design Review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it step by step. The cases covered area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept, and the plan was corrected
for each. A change to the architecture is reviewed in the same way, and its
findings are added as further rows.


1. Findings
===========

Each finding is listed below with its failing case, its severity, the fix
and the testbench run (``+test=NAME``) or flow run that covers it. Rows R20
to R27 come from the review of the class-run revision's specification. Their
runs belong to the revision's testbench, which is applied as a patch with its
RTL. Every ``classrun_`` run named below is in a bench entry of the
revision's sign-off configurations, which run the bench on the patched RTL
of the lane, the context partition and the top, and the revision's floorplan
check and run table cover the other rows. All of them ran in the sign-off
runs of release 1.2 (Class-run revision runs, Section 9). Row R28 comes from a
run of the throughput condition after release 1.1, and its run is in both
revisions' bench lists.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rs_ready`` held low, flow A's packet P1 retires from lane 0
       while its last 4 events still wait behind 116 others there, and A's
       next packet P2 on the idle lane 1 reports first.
     - high
     - A packet retires only when its save is acknowledged and the egress has
       counted the packet-end marker that the lane sends after the packet's
       last event.
     - ``+test=lane_move``
   * - R2
     - Packet A on slot 5 with ``pl_flow_end`` waits in lane 0, and packet B
       with ``pl_flow_new`` on the reused slot follows it there by affinity
       and starts with A's state and history because the slots match.
     - high
     - State is carried over only when the earlier packet lacks
       ``pl_flow_end`` and the later one lacks ``pl_flow_new``. A packet with
       ``pl_flow_new`` always starts from the initial context.
     - ``+test=flow_reuse``, ``+test=random``
   * - R3
     - Five equal flows of 64-byte packets leave two flows that are always in
       flight on one lane, which is offered 6.4 bytes a cycle against its 4,
       so the slice settles at 10 bytes a cycle.
     - high
     - The throughput condition allows at most 4 bytes a cycle offered to
       each lane, and the specification states the rates outside it.
     - ``+test=workload`` (16 bytes a cycle), ``+test=five_flows``
   * - R4
     - Four flows of 4,096-byte packets fill a lane's 2,048-byte buffer in
       171 cycles, after which the input waits on the lane's 4 bytes a cycle
       and the slice gives about 7.3 bytes a cycle.
     - high
     - The throughput condition is bounded at 2,048-byte packets, and the
       rates for longer packets are stated.
     - ``+test=long_packets``
   * - R5
     - An 8-byte token every 8 bytes on four rotating flows makes 2 events a
       cycle against an egress of 1, so every event SRAM fills in 512 cycles
       and the slice falls to 8 bytes a cycle.
     - high
     - The throughput condition allows at most one reported token per 16
       bytes on average with bursts within 128 events a lane, and per-state
       report enables keep other tokens silent.
     - ``+test=workload`` (event density checked), ``+test=dense_events``
   * - R6
     - Lane 0 holds A1, a 36-byte B and A2. An in-order load of A returns at
       least 3 cycles after A2 needs it, and a load issued as B starts would
       overtake A1's save and return A's context from before A1.
     - high
     - The lane keeps a copy of every context saved and not yet
       acknowledged, and starts a packet with a matching slot from the copy
       without a load (see R12 for copies after the acknowledge).
     - ``+test=save_overtake``, ``+test=swap``
   * - R7
     - A core reset while lane 2 is full clears the valid bits on the first
       reset copy and closes the root gate, so flops on a later copy, among
       them ``in_ready``, never see the reset and the next packet to lane 2
       stops ``pl_ready`` for good.
     - high
     - The root gate's enable includes every reset copy and the incoming
       valid and request pins, whose registers sit on the ungated clock.
     - ``+test=core_reset``, ``+test=power_up``, ``+test=registers``
   * - R8
     - ``rst_n`` falls just before an edge and ``pl_ready`` stays high for two
       or three more edges, so beats are accepted and then erased, and
       ``rg_ack`` can rise after ``reg_rst_n`` has fallen.
     - high
     - The specification fixes the edge at which each reset takes effect and
       drops every transfer accepted up to it. ``pl_ready``, ``rs_valid`` and
       ``rg_ack`` stay low from that edge until the reset has released.
     - ``+test=core_reset``, ``+test=reg_reset``
   * - R9
     - The host clears enable and writes token 3 about 40 cycles later, while
       the lanes still hold up to 512 cycles of packets, and the write
       changes token 3 in the middle of a packet.
     - medium
     - A table write is refused with ``rg_err`` unless enable is 0 and
       STATUS.busy shows the slice drained.
     - ``+test=registers``
   * - R10
     - At 0.12 um2 a cell, 22,000 cells and 843 um2 of macros fill 36% of a
       112 x 86 um lane, and the class-run revision 38%, against 43% and
       about 47%.
     - medium
     - One cell area is used for every level, which gives 103 x 79 um for a
       lane, 218 x 134 um for the context partition and a die of at most
       242 x 340 um. Measured areas replace it after the first synthesis.
     - floorplan check
   * - R11
     - A macro hold of 50 ps with 10% derate and 8 ps uncertainty, against 15
       to 20 ps of clock to output at FF, leaves about -40 ps on some 2,000
       macro input pins, about 8,000 hold buffers.
     - medium
     - The SRAM clock pins are clocked about 50 ps ahead of the registers
       that drive them, which the setup paths into the macros can afford.
     - first clock-tree run
   * - R12
     - The plan also keeps the last saved context after its acknowledge.
       Flow A saves P1 on lane 0 and retires, runs P2 on lane 1 and retires
       there, and returns to lane 0 with P3, which starts from the copy of
       P1 although the store already holds P2's context.
     - high
     - A copy is forwarded only until its save is acknowledged. After that
       the acknowledged context is in the store, and the packet loads it.
     - ``+test=stale_copy``, ``+test=lane_move``, ``+test=random``
   * - R13
     - Both sides of the lane's event port drive and capture in registers,
       so the lane sees ``event_ready`` one cycle late. Sending only while
       the captured ready is high would lose an event when the top's ready
       falls, and resending after a cycle halves the rate.
     - low
     - The lane shows each event for one cycle and offers it again after a
       cycle if it was not taken, so one lane sends at most 0.5 events a
       cycle. Four lanes still offer twice the egress rate of one event a
       cycle, and a lane's average is 0.25 a cycle at the event limit of the
       throughput condition.
     - ``+test=dense_events``, ``+test=workload``

   * - R14
     - Eight equal flows in rounds of one packet length from 64 to 2,048
       bytes. A flow whose packets have all retired goes to the lane with
       the fewest packets in flight, lane 0 on a tie, so lanes drift to
       three flows on one lane. That lane keeps its flows in flight, holds
       the input, and the workload run measured 12.69 bytes a cycle.
     - high
     - A new flow goes to the lane with the fewest flows in flight, and
       among those to the lane whose last packet started longest ago. The
       same run then measured 16.000 bytes a cycle, and so did seeds 2 to 8.
     - ``+test=workload``

   * - R15
     - Flow X runs X1 on lane 1, which saves it and retires. X2 runs on
       lane 0 and retires, and X3 returns to lane 1. The lane's previous
       packet had X's slot, so the plan's carry-over rule let X3 start from
       X1's end state and lose X2. The message model found it, and
       ``+test=reg_reset`` seed 1 showed it as a stale event.
     - high
     - A lane carries its own state over only while the previous packet is
       still in its scan core or that packet's save is unacknowledged. A
       flow can leave a lane only after the acknowledge, so a later packet
       loads its context.
     - ``+test=lane_move``, ``+test=reg_reset``, ``model/pps_messages.m``

   * - R16
     - The top's own logic had no root gate, and many of its registers no
       enable, so 1,006 of its 3,036 flops took every clock edge after the
       workload had drained. The placement estimate of ``make idle-power``
       gave 2.32 mW of standard-cell power idle against a busy sample of
       5.64 mW, about 41%, and the top's own cells took 2.00 mW of it.
     - medium
     - Ingress, feeds, egress and register block run behind one root gate,
       open while any of them holds work, while a reset copy is asserted,
       and by the incoming valid and request registers, which stay on the
       ungated clock with the reset tree. Counters and pipeline registers
       load only on their events. The placed top then had 97.6% of its flops
       gated, and the same estimate gave 0.49 mW idle against a busy sample
       of 4.37 mW, 11.3%.
     - ``make targets``, ``make idle-power``

   * - R17
     - Four flows send 64-byte packets, one flow a lane. In each lane 8
       packets report 16 tokens each and the next 24 none, which keeps to
       the event limits. The egress gives each lane one event in four
       cycles, so packet k retires near cycle 64k, and an 8-entry in-flight
       FIFO holds the input from packet 10 on, at about 10 bytes a cycle.
     - high
     - Each lane's in-flight FIFO is 48 entries deep, with a table of up to
       8 flows in flight. The 8-entry FIFO had also kept the lane's
       descriptor FIFO from overflowing, since the lane's own ``in_ready``
       counts buffer words only, and without a bound the random runs lost
       event order. The descriptor FIFO is now 32 entries deep, one for each
       64 bytes of buffer, because the workload with bursts also stalled on
       short packets waiting behind a long one, and the top sends no packet
       to a lane with 32 packets not yet done. The workload then measured
       16.000 bytes a cycle with the bursts inside its window.
     - ``+test=event_burst``, ``+test=workload``, ``+test=random``

   * - R18
     - The plan lets a core reset repeat a register access whose request is
       still high, since a repeated write has the same effect. A write of
       CONTROL.enable answered before a core reset would then enable the
       slice again after it, and a table write refused while enabled would
       be carried out once the reset has cleared enable.
     - high
     - The acknowledge level has no reset and falls only when the request
       is seen low, so an answered access is never started again. No access
       starts while the register port's own reset is seen in the core,
       because the request level is undefined until it has acted.
     - ``+test=answered_reset``, ``make xcheck-final``

   * - R19
     - The plan does not say what clearing enable does to a packet that has
       started. If ``pl_ready`` fell at once, the rest of the packet could
       never enter, the packet would never retire, busy would stay set and
       every table write would be refused.
     - medium
     - Enable is looked at only at the start of a packet. A packet whose
       first beat was accepted is accepted through ``pl_last``, and then
       ``pl_ready`` stays low until the slice is enabled.
     - ``+test=disable_mid_packet``

   * - R20
     - Literal tokens "12" and "34" and a class-run token of a to z with
       minimum 2. Sent as one packet, "xyz1234" gives the run at byte 2,
       "12" and "34". Sent as "xyz" and "1234", the run is decided in the
       second packet's first beat, which then has three tokens, and the
       plan dropped "34", so the grammar stayed one state behind for the
       rest of the flow. A sender that splits a flow at a run's end can
       hide a token this way.
     - high
     - The grammar applies a boundary token outside its packet's first beat.
       A packet that starts from a context word takes it in one round on the
       loaded state before the context-load mux. A carried packet takes it
       in the grammar cycle before its first beat, where the previous
       packet's last beat leaves a pick free. No token is dropped and no
       cycle is added, so the token stream does not depend on the split and
       a lane still scans 4 bytes a cycle.
     - ``+test=classrun_split``, ``+test=classrun_workload``

   * - R21
     - Runs of digits and of letters, both reported, end at bytes 1 and 3 of
       a beat holding "12ab". Each class-run event needs token, state,
       offset and length (31 bits), and the queue word also needs slot,
       valid bits and marker, 76 bits in all against the 64 of the event
       register file, which is frozen with the outline.
     - high
     - The revision's queue word keeps one beat offset for both events of a
       beat, a 1-bit length for the second event, which is 2 or 3 bytes
       long, and the boundary event in place of the first beat's offset. It
       fits in 60 bits, beside the 4-bit count of packet-end markers of row
       R28. One word a beat is written as before, so the issue
       reserve, the event capacity and the burst rule stay as they are.
     - ``+test=classrun_dense_events``, ``+test=classrun_event_burst``

   * - R22
     - A testbench written from the Interface expects bits 23:0 at 0 and an
       offset inside the packet, so it fails the class-run event with length
       3 and offset 0x3FFF. The Interface gave selection for literal tokens
       only, allowed TOKENS up to 32 and did not give the outcome for open
       runs at a new flow or a core reset.
     - medium
     - The Interface gives the revision's event fields, the run and
       selection rules with the boundary token, TOKENS of at most 28 and the
       open-run outcomes at ``pl_flow_new`` and a core reset. Section 13 of
       the specification keeps the implementation.
     - the length and offset fields, compared with the reference model in
       every ``classrun_`` run

   * - R23
     - Section 10.1 gave the lane outline as 126.144 x 103.680 um, while
       Section 13.7 called 130.464 x 100.170 um frozen and took its baseline
       of 43.3% from run L5, which was placed in the first outline. A lane
       built to Section 13.7 is 4.32 um wider, which moves the context
       partition's width and the ``ctx_`` pin row.
     - medium
     - The frozen outline, 130.464 x 100.170 um with a core of 126.144 x
       98.010 um, is stated once in Section 10.1 with its die and context
       partition. Section 13 refers to it and takes no figure from the other
       outline.
     - floorplan check on both revisions, and the base lane's run in the
       frozen outline in the run table

   * - R24
     - After a boundary token and "ab" at bytes 0 to 1 of the first beat,
       the literal "cd" and a run of c to d both end at byte 3. The plan's
       drop rule could be read to take the run as a third token or to take
       nothing, and it did not say whether the counters were cleared there.
     - low
     - The drop rule is removed with R20. "cd" is accepted at byte 3, since
       literal tokens come first at a byte, and every counter is cleared.
     - ``+test=classrun_first_beat``

   * - R25
     - A boundary token's event leaves on ``rs_data`` from the first beat of
       the flow's next packet, and a core reset then drops that packet. The
       plan said that such a flow's runs make no token, while Section 4.1
       makes every event sent up to E2 valid.
     - low
     - A boundary token is an event of the packet that reports it. Under a
       core reset it is valid if it was sent at or before E2 and lost
       otherwise, like that packet's other events.
     - ``+test=classrun_core_reset``

   * - R26
     - The plan estimated the revision's lane at about 28,400 cells, 4,830
       um2 of cells and 46.2% from the growth of 8%. A trial build that grew
       only the grammar and the tables to 36 states placed 27,547 cells and
       4,716.0 um2. With the CLASS registers (184 scan flops, 67.1 um2) and
       the 80 class comparators (733 cells, 90.7 um2) added, a lower bound is
       28,464 cells and 4,874 um2, or 46.5% of the trial's core with 883 um2
       of taps and macros, before any run logic.
     - low
     - Section 13.7 gives this lower bound, 46.6% of the frozen outline's
       core, lists the parts it leaves out and expects the lane near or
       above 47%. The revision's first synthesis and placement replace it.
     - the revision's synthesis and placement runs CL1 to CL7, with the
       utilization in the run table

   * - R27
     - The base top answers FOLLOW only at even addresses below 0x240 and
       STATE only below 0x320, answers nothing at 0x400 and reads ID as
       0x5053_0001. A write to FOLLOW_HI[0] at 0x201 is then refused with
       ``rg_err``, while the plan only routed the top again.
     - low
     - The RTL patch changes the top's register block (decode and ID), and
       the top is synthesized again with its own equivalence check, layout
       and sign-off.
     - ``+test=classrun_registers``, sign-off of the revision's top

   * - R28
     - Eight flows of 64-byte packets, two to a lane, with 32 reported tokens
       in packets k and k + 1 of every 16 of each flow, placed so that the
       four lanes' bursts of 64 events start in the same cycles. Each flow
       has one reported token per 16 bytes, within Section 12.1. Each
       packet-end marker took an event port item of two cycles of its own,
       the lanes reached the markers of their silent packets together while
       their events waited behind them, and the result port idled. The input
       took 15.35 bytes a cycle.
     - high
     - A lane keeps waiting markers in a counter and sends them as a count on
       its next item (Interface, Section 2.3), and sends an item of markers
       alone only when 15 wait and another packet ends or when it has nothing
       else to send. The egress counts an item's markers at the head of its
       skid buffer. The input takes 16.0 bytes a cycle.
     - ``+test=shared_burst``


2. Cases without a fault
========================

The following cases were worked through and held as planned.

* The 128-bit context word, with 122 bits in use.
* One load and three saves against a credited queue of 4 entries.
* The order of a save and a load of one slot within a lane.
* The 7-cycle context load against the limit of 9.
* The 25 scan chains.
* The macro fits in both outlines and the pin counts against the edges.
* The wires across the context partition's channels against their tracks.
* The 65/35 split of partition port budgets and the top port budgets with
  registered ports.
* The SRAM read path after derate.
* The depth of the grammar loop.
* The split of the IR limit into 1% for each partition and 2% for the top.

The review of the class-run revision worked the following cases through
without a fault beyond rows R20 to R27.

* A run across a context swap on the same lane and on another lane, and a
  next packet of 1 byte, which decides the old run and leaves its own byte
  open again.
* A run that reaches its maximum in the beat where a literal token ends, and
  at a packet's last byte.
* Two runs of different classes ending in one beat, and a run with two
  literal tokens in one beat.
* The counters after ``pl_flow_new``, after ``pl_flow_end`` and after a core
  reset.
* The grammar loop at 36 states. A trial build outside the repository grew
  only the grammar and the tables to 36 states in the outline of run L5
  (126.144 x 103.680 um). Its ``grammar_loop`` slack was +112.9 ps at
  placement against +114.8 ps for the base lane, and +29.4 ps after routing
  and the ECO against +40.0 ps, with no router DRC.
* The register map of the revision, and the reset of the class registers.
* The read stage's hold for the next byte, with SCAN_LATENCY 7 against the
  bound of 8.
