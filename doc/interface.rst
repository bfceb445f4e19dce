=======================
Hailstone-PPS Interface
=======================

The slice meets its neighbours at a payload input and a result output on the
core clock ``clk``, and at a register port on its own clock ``reg_clk``. The
top connects four lanes and one context partition. Each partition is signed
off on its own, so its ports are fixed here as well. Reset edges, the
dispatch rule and the pipelines behind these ports are given in the
Hailstone-PPS Specification.

All partition ports are on ``clk``. Every partition input is captured in a
register next to its pin and every partition output is driven from a
register, so no partition has a combinational path from an input to an
output.


1. Slice ports
==============

The top level ``pps_slice`` has the following ports. An output marked as a
register is driven directly from a flip-flop.

=============== ===== ===== ======= =======================================================================
Port            Dir   Width Clock   Description
=============== ===== ===== ======= =======================================================================
``clk``         in    1             core clock, 1.125 GHz in ``func``
``rst_n``       in    1     async   core reset, active low
``reg_clk``     in    1             register port clock, 200 MHz in ``func``, asynchronous to ``clk``
``reg_rst_n``   in    1     async   register port reset, active low
``pl_valid``    in    1     clk     beat valid
``pl_ready``    out   1     clk     beat ready, register
``pl_data``     in    128   clk     beat bytes, byte k in bits 8k+7:8k (byte 0 first in the stream)
``pl_slot``     in    11    clk     context slot, taken from the first beat
``pl_first``    in    1     clk     first beat of a packet
``pl_last``     in    1     clk     last beat of a packet
``pl_bytes``    in    4     clk     valid bytes in the last beat, 0 means 16, ignored unless ``pl_last``
``pl_flow_new`` in    1     clk     the packet opens a flow, taken from the first beat
``pl_flow_end`` in    1     clk     the packet closes its flow, taken from the first beat
``rs_valid``    out   1     clk     event valid, register
``rs_ready``    in    1     clk     event ready
``rs_data``     out   64    clk     event (Section 5), register
``rg_req``      in    1     reg_clk access request
``rg_ack``      out   1     reg_clk access acknowledge, register
``rg_we``       in    1     reg_clk 1 for a write, 0 for a read
``rg_addr``     in    12    reg_clk 32-bit word address
``rg_wdata``    in    32    reg_clk write data
``rg_rdata``    out   32    reg_clk read data, valid while ``rg_ack`` = 1
``rg_err``      out   1     reg_clk access refused, valid while ``rg_ack`` = 1
``scan_en``     in    1             scan shift enable
``test_mode``   in    1             test mode
``scan_in``     in    25            scan chain inputs
``scan_out``    out   25            scan chain outputs, driven low in the RTL until the chains are stitched
=============== ===== ===== ======= =======================================================================

1.1 Payload port
----------------

A beat is transferred at a rising edge of ``clk`` where ``pl_valid`` and
``pl_ready`` are both 1. A packet runs from a beat with ``pl_first`` to a beat
with ``pl_last``, and a one-beat packet has both. ``pl_slot``, ``pl_flow_new``
and ``pl_flow_end`` are taken from the first beat and ignored on the others.
Every beat but the last carries 16 bytes. ``pl_valid`` may be low between the
beats of a packet. A packet holds 1 to 16,383 bytes.

``pl_ready`` can be low for any reason. It is low after a core reset and
while CONTROL.enable is 0. Enable is looked at only at the start of a packet,
so a packet that has started is always accepted to its end. After a core
reset the first beat that the host sends must carry ``pl_first``.

1.2 Result port
---------------

An event is transferred at a rising edge of ``clk`` where ``rs_valid`` and
``rs_ready`` are both 1. While ``rs_valid`` is 1 and ``rs_ready`` is 0,
``rs_valid`` and ``rs_data`` hold. The only exception is a core reset, which
lowers ``rs_valid`` at the edge given in the Hailstone-PPS Specification,
Section 4. The slice sends at most one event a cycle. Packet-end markers
(type 2) never appear on ``rs_data``.

1.3 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``rg_req`` with ``rg_we``, ``rg_addr`` and ``rg_wdata`` stable, and holds them
while ``rg_req`` is high. The slice raises ``rg_ack`` with ``rg_rdata`` and
``rg_err`` valid. The host then lowers ``rg_req``, the slice lowers
``rg_ack``, and the host may start the next access. A refused access still
completes the handshake. ``rg_rdata`` is 0 for a write and for a refused
access.

1.4 Scan chains
---------------

The 25 chains are assigned to the levels as follows. Each chain holds flops of
one clock domain only.

============================= ========================================
Bits of scan_in and scan_out  Chains
============================= ========================================
3:0                           lane 0
7:4                           lane 1
11:8                          lane 2
15:12                         lane 3
19:16                         context partition
23:20                         top, ``clk`` domain
24                            top, ``reg_clk`` domain
============================= ========================================


2. Lane ports
=============

Each lane ``pps_lane`` (instances ``u_lane0`` to ``u_lane3``) has the
following ports, all on ``clk``.

================== ===== ===== =================================================================
Port               Dir   Width Description
================== ===== ===== =================================================================
``clk``            in    1     ungated clock, the lane has its own root clock gate
``rst_n``          in    1     synchronous active-low reset from the reset tree in the top
``idle``           out   1     1 when the lane holds no packet, context request, event or pending cfg access, register
``scan_en``        in    1     scan shift enable
``test_mode``      in    1     test mode
``scan_in``        in    4     scan chain inputs
``scan_out``       out   4     scan chain outputs, driven low until stitched
``in_valid``       in    1     beat valid
``in_ready``       out   1     room for 8 more beats, register (Section 2.1)
``in_data``        in    128   beat bytes, as ``pl_data``
``in_slot``        in    11    context slot
``in_first``       in    1     first beat of a packet
``in_last``        in    1     last beat of a packet
``in_bytes``       in    4     valid bytes in the last beat, 0 means 16
``in_flow_new``    in    1     the packet opens a flow
``in_flow_end``    in    1     the packet closes its flow
``done_valid``     out   1     one pulse per packet, in packet order (Section 2.2)
``event_valid``    out   1     event valid
``event_ready``    in    1     event ready
``event_data``     out   64    event, lane field 0
``ctx_req_valid``  out   1     context request, one-cycle pulse
``ctx_req_write``  out   1     1 for a save, 0 for a load
``ctx_req_slot``   out   11    slot of the request
``ctx_req_data``   out   128   context word of a save
``ctx_rsp_valid``  in    1     context response, one-cycle pulse
``ctx_rsp_write``  in    1     1 for a save acknowledge, 0 for load data
``ctx_rsp_data``   in    128   context word of a load
``cfg_valid``      in    1     register access strobe, one cycle
``cfg_write``      in    1     1 for a write
``cfg_addr``       in    12    register word address
``cfg_wdata``      in    32    write data
``cfg_rdata``      out   32    read data, register
================== ===== ===== =================================================================

The lane has one parameter, ``TOKENS`` (literal tokens per lane, 16 to 32 in
the base revision and 16 to 28 in the class-run revision).
Its default is set in the package ``pps_pkg`` and the top instantiates the
lanes without overriding it.

2.1 Beats
---------

The lane accepts every beat that arrives with ``in_valid`` = 1. No beat is
refused at the lane pins. ``in_ready`` = 1 means that the lane has room for at
least 8 more beats beyond those it has received. The buffer holds 128 beats
(2,048 bytes), and ``in_ready`` falls when fewer than 12 words are free. The
top stops sending within 4 cycles of ``in_ready`` falling. The top sends no
packet to a lane that holds 32 packets without ``done_valid``, so the lane's
descriptor FIFO of 32 entries never overflows.

2.2 Packet completion
---------------------

``done_valid`` pulses once for every packet, in packet order. For a packet
without ``in_flow_end`` it pulses when the packet's save has been
acknowledged. For a packet with ``in_flow_end`` it pulses once the packet's
last byte has been scanned. At the end of every packet the lane also sends a
packet-end marker on its event port after the packet's last event (Section
2.3). The top retires a packet when it has seen both its ``done_valid`` and
its marker.

2.3 Events
----------

An event moves at a rising edge where ``event_valid`` and ``event_ready``
are both 1. Both sides drive the port from registers, and the lane captures
``event_ready`` at its pin before use, so it learns one cycle late whether an
event was taken. The lane therefore shows each event for one cycle, and if
it was not taken it lowers ``event_valid`` for one cycle and offers the same
event again. Unlike a plain valid/ready port, ``event_valid`` can fall before
its event is taken, and a lane sends at most one item every two cycles. The
top drives ``event_ready`` from a register and keeps a two-entry skid buffer
for each lane.

Packet-end markers ride on the items. Bits 23:20 of an item give the number
of markers that come before it in the lane's stream, 0 to 15, and the
markers come after every earlier item. An item of type 2 carries markers
alone, 1 to 15 of them. The lane sends one only when 15 markers wait and
another packet ends, or when it has nothing else on its way to the event
port, and events that come after such an item wait for its slot.
The top counts an item's markers in the item's first cycle at the head of
its skid buffer, and removes an item of type 2 there in that cycle. Neither
takes a cycle of ``rs_data``, where bits 23:20 are 0.

2.4 Context requests
--------------------

A lane has at most 4 context requests outstanding, of which at most 1 is a
load and at most 3 are saves. It counts credits (4 after reset, one spent per
request and one returned with each ``ctx_rsp_valid``), so the port has no
ready signal. A request is a one-cycle pulse of ``ctx_req_valid``. Responses
return in request order as one-cycle pulses. A save is acknowledged with
``ctx_rsp_write`` = 1 and ``ctx_rsp_data`` = 0.

2.5 Configuration access
------------------------

The top drives ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
from registers and broadcasts them to all four lanes. It broadcasts every
accepted write to CONTROL and to the tables, never a refused one, and every
table read. The timing of a read is as follows, counted in rising edges of
``clk``.

===== =================================================================
Edge  Action
===== =================================================================
T0    the top's register drives ``cfg_valid``
T1    the lane captures the ``cfg_`` inputs at its pins
T2    the lane applies a write, or loads the addressed word into ``cfg_rdata``
T3    the top captures ``cfg_rdata`` of lane 0
===== =================================================================

``cfg_rdata`` holds until the next read. A lane applies writes to the
addresses it owns (Section 4) and also decodes writes to CONTROL to keep its
own copy of ``unexpected_en``.


3. Context partition ports
==========================

The context partition ``pps_ctx`` (instance ``u_ctx``) has the following
ports, all on ``clk``. Port group N, with N from 0 to 3, connects to lane N.

======================= ===== ===== ==================================================
Port                    Dir   Width Description
======================= ===== ===== ==================================================
``clk``                 in    1     ungated clock
``rst_n``               in    1     synchronous active-low reset from the top
``idle``                out   1     1 when no request is queued or in a bank pipeline, register
``scan_en``             in    1     scan shift enable
``test_mode``           in    1     test mode
``scan_in``             in    4     scan chain inputs
``scan_out``            out   4     scan chain outputs, driven low until stitched
``ctxN_req_valid``      in    1     request from lane N
``ctxN_req_write``      in    1     1 for a save, 0 for a load
``ctxN_req_slot``       in    11    slot
``ctxN_req_data``       in    128   context word of a save
``ctxN_rsp_valid``      out   1     response to lane N
``ctxN_rsp_write``      out   1     1 for a save acknowledge
``ctxN_rsp_data``       out   128   context word of a load, 0 for a save acknowledge
======================= ===== ===== ==================================================

The 2,048 contexts are interleaved over eight banks by ``slot[2:0]``, and
``slot[10:3]`` is the word address in the bank. Each port has an in-order
request queue of 4 entries. It has no ready signal because the lane's credits
keep it from overflowing. Each bank grants one of the queue heads that
address it, round robin, and the pointer then moves past the granted port.
The latency after a grant is fixed, so the responses to each lane return in
request order. A save is acknowledged after the bank write. A load takes
7 cycles without contention, counted as in the Hailstone-PPS Specification,
Section 6. The banks are not initialized, so a load of a slot that has not
been saved since power-up returns an undefined word.


4. Register map
===============

The registers are 32-bit words and ``rg_addr`` is a word address. The map is
listed below. RW* marks a table register, whose writes are accepted only
under the rule given after the map.

================== ============== ========== ==========================================================
Address            Name           Access     Contents
================== ============== ========== ==========================================================
0x000              ID             RO         0x5053_0001 (base), 0x5053_0002 (class-run revision)
0x001              CONTROL        RW         bit 0 enable, bit 1 unexpected_en, reset value 0
0x002              STATUS         RO         bit 0 busy, bits 7:4 lanes holding a packet, bits 15:8 packets in flight
0x003              PACKETS        RO         packets retired since core reset
0x004              EVENTS         RO         events sent on ``rs_data`` since core reset
0x005              BEATS          RO         payload beats accepted since core reset
0x100 + 4t         TOKEN_LO[t]    RW*        token t bytes 0 to 3, byte 0 in bits 7:0
0x100 + 4t + 1     TOKEN_HI[t]    RW*        token t bytes 4 to 7, byte 4 in bits 7:0
0x100 + 4t + 2     TOKEN_LEN[t]   RW*        bits 3:0 length, 2 to 8 enable the token, any other value disables it
0x100 + 4t + 3                    reserved
0x200 + 2i         FOLLOW[i]      RW*        bit j set when state j may follow state i
0x200 + 2i + 1     FOLLOW_HI[i]   RW*        bits 3:0 follow bits 35:32 of state i, class-run revision
0x300 + j          STATE[j]       RW*        bits 4:0 token[j], bit 8 start[j], bit 9 report[j]
0x400 + 4c         CLASS_R0[c]    RW*        class-run token c range 0, class-run revision
0x400 + 4c + 1     CLASS_R1[c]    RW*        class-run token c range 1, class-run revision
0x400 + 4c + 2     CLASS_LEN[c]   RW*        class-run token c run lengths, class-run revision
0x400 + 4c + 3                    reserved
================== ============== ========== ==========================================================

The indices run over t = 0 to TOKENS-1 and i, j = 0 to 31 in the base
revision. Token slots from TOKENS to 31 are reserved. FOLLOW_HI, CLASS_R0,
CLASS_R1, CLASS_LEN and the addresses of states 32 to 35 are reserved in the
base revision. In the class-run revision i and j run from 0 to 35, so FOLLOW
and FOLLOW_HI reach 0x247 and STATE reaches 0x323, and c runs from 0 to 3
(0x400 to 0x40F). The token slots 28 to 31 stay reserved, because indices 28
to 31 name the class-run tokens.

The control and status fields have the following meaning.

===================== ========================================================================
Field                 Meaning
===================== ========================================================================
CONTROL bit 0         enable, 1 lets packets start on the payload port
CONTROL bit 1         unexpected_en, 1 makes an event for every unexpected token
STATUS bit 0          busy, a packet is in flight, a lane is not idle or the context partition is not idle
STATUS bit 4+N        lane N holds a packet that has not retired
STATUS bits 15:8      packets accepted and not yet retired, 0 to 192 (48 a lane)
===================== ========================================================================

A packet counts in STATUS bits 15:8 and 7:4 from the dispatch of its first
beat to a lane until it retires. A packet still in the ingress shows only in
busy. A packet retires once all its events have left its lane's skid buffer
in the egress (Hailstone-PPS Specification, Section 7.2), so a retired packet
can still have up to two events to send while busy is 1.

The class-run registers have the following fields, with r = 0 or 1.

===================== ========================================================================
Field                 Meaning
===================== ========================================================================
FOLLOW_HI bits 3:0    bit j - 32 set when state j (32 to 35) may follow state i
CLASS_Rr bits 7:0     low bound of range r
CLASS_Rr bits 15:8    high bound of range r
CLASS_Rr bit 16       1 enables range r
CLASS_LEN bits 5:0    minimum run length
CLASS_LEN bits 13:8   maximum run length
===================== ========================================================================

A byte b lies in range r when the range is enabled and low <= b <= high, all
taken as unsigned numbers, so a range whose low bound is above its high bound
holds no byte. Class-run token c is enabled when at least one of its ranges
is enabled and 2 <= minimum <= maximum. Any other setting disables it, and
a disabled class-run token is never accepted. The class-run tokens, their
runs and their selection are given in Section 6.5.

Accesses follow these rules.

* A write to an RW* register is accepted only while CONTROL.enable = 0 and
  STATUS.busy = 0. Any other write to it is refused with ``rg_err`` = 1 and
  has no effect. Reads of RW* registers are always allowed and are answered
  from lane 0.
* Every unmapped or reserved address is refused with ``rg_err`` = 1,
  ``rg_rdata`` = 0 and no effect. A write to ID, STATUS or a counter is
  refused in the same way.
* Bits of CONTROL and of the tables that the map does not define read as 0,
  and a write to them is ignored.
* The counters are 32 bits wide and wrap. A core reset clears CONTROL and the
  counters. The tables are undefined after power-up and keep their values
  over a core reset. They must be written before enable is set.
* A read has no side effect, and a write repeated with the same data leaves
  the same state as one write.


5. Formats
==========

5.1 Event
---------

An event is a 64-bit word with the following fields.

======= ========= ==========================================================================
Bits    Field     Contents
======= ========= ==========================================================================
63:62   type      0 token entered a reported state, 1 unexpected token, 2 packet-end marker
61:60   lane      0 from the lane, the number of the scanning lane on ``rs_data``
59:49   slot      slot of the packet
48:44   token     token index
43:38   state     lowest reported entered state (type 0), 63 (type 1), 0 (type 2)
37:24   offset    byte offset in the packet of the token's last byte, 0 for the first byte
23:20   markers   0 on ``rs_data``; at a lane's event port, markers ahead of the item (Section 2.3)
19:6    (none)    0
5:0     length    0 in the base revision
======= ========= ==========================================================================

Type 3 is never sent. Type 2 passes only from a lane to the top: such an item
carries packet-end markers alone in bits 23:20, its token, state, offset
and length fields are 0, and its slot field has no meaning.

The class-run revision fills the fields below differently. The other fields
are as above.

======= ========= ==========================================================================
Bits    Field     Contents in the class-run revision
======= ========= ==========================================================================
48:44   token     0 to TOKENS-1 for a literal token, 28 + c for class-run token c
43:38   state     lowest reported entered state, 0 to 35 (type 0), 63 (type 1), 0 (type 2)
37:24   offset    16,383 (0x3FFF) for a boundary token (Section 6.5), otherwise as above
5:0     length    run length of a class-run token, 2 to 63, and 0 for a literal token or marker
======= ========= ==========================================================================

A packet holds at most 16,383 bytes, so no byte of the reporting packet has
offset 16,383.

5.2 Context word
----------------

A flow context is a 128-bit word with the following fields.

======= ============== ======================================================================
Bits    Field          Contents
======= ============== ======================================================================
35:0    state          grammar state S, bits 35:32 are 0 in the base revision
91:36   history        the last 7 stream bytes, byte k (k = 0 most recent) in bits 36+8k+7:36+8k
94:92   count          number of valid history bytes, 0 to 7
98:95   gap            bytes since the last accepted token's last byte, saturated at 8
122:99  run counters   run counter c in bits 99+6c+5:99+6c, 0 in the base revision
127:123 spare          0
======= ============== ======================================================================

The initial context is all zero except gap = 8, which places no constraint
on the next token.


6. Stream semantics
===================

6.1 Flows
---------

A flow is the run of packets on one slot from a packet with ``pl_flow_new``
to the end of a packet with ``pl_flow_end``. The flow is one continuous byte
stream made of its packets' bytes in order. A packet with ``pl_flow_new``
starts from the initial context. A packet without it continues the slot's
flow from the context left by the flow's previous packet. A packet without
``pl_flow_new`` on a slot that has no open flow (never saved since power-up,
or closed by ``pl_flow_end``) is outside this specification.

The tokens of a flow, its grammar states and the order of its events do not
depend on how the flow is split into packets. The split decides only which
packet reports an event, and so the event's offset.

6.2 Matching and selection
--------------------------

Literal token t with length L (2 to 8) matches at stream position p, the
position of its last byte, when the L bytes ending at p equal token bytes 0 to
L-1 with byte 0 first. All L bytes must belong to the flow's stream, and
history bytes from earlier packets of the flow count.

Positions are taken in stream order. Let e be the position of the last byte
of the last accepted token (none at the start of a flow). The candidates at
position p are the tokens that match at p and start after e, that is
p - L + 1 > e. If there are any, the longest is accepted (on a tie the lowest
token index) and e becomes p. Accepted tokens therefore never overlap, and at
most two of them end in any 4 consecutive bytes of a flow. In the class-run
revision runs join this selection as given in Section 6.5.

6.3 Grammar
-----------

The grammar state is a vector S of 32 bits (36 in the class-run revision).
For an accepted token t the next state is formed as below.

.. code-block:: text

   next[j] = (token[j] == t) & (start[j] | OR over i of (S[i] & follow[i][j]))

If next is not zero, S takes the value of next and the token is expected. It
makes a type 0 event if some j has next[j] and report[j] set, with the state
field holding the lowest such j. If next is zero, S is unchanged and the token
is unexpected. It makes a type 1 event with state field 63 if the lane's copy
of CONTROL.unexpected_en is 1. A change of unexpected_en applies in each lane
from one token on; tokens of packets in flight at the write may see either
value. Tokens accepted in one beat are applied in stream order in the same
cycle.

In the class-run revision i and j run over 0 to 35. FOLLOW[i] gives
follow[i][j] for j = 0 to 31 and FOLLOW_HI[i] for j = 32 to 35, and STATE[j]
gives token[j], start[j] and report[j] for j = 0 to 35. A class-run token is
applied, is expected or unexpected and makes events in the same way as a
literal token.

6.4 Event order
---------------

The events of one flow appear on ``rs_data`` in stream order, also when the
flow moves from one lane to another. The order between events of different
flows is free. In the class-run revision a boundary token is reported as the
first event of its packet, ahead of the events of that packet's own bytes,
which keeps the stream order.

6.5 Class-run tokens
--------------------

This section applies to the class-run revision. Class-run token c, for c = 0
to 3, has token index 28 + c and is set by CLASS_R0[c], CLASS_R1[c] and
CLASS_LEN[c] (Section 4). A byte belongs to class c when token c is enabled
and the byte lies in one of its enabled ranges. The class-run tokens and the
literal tokens form one token stream for each flow, in which accepted tokens
never overlap, and e is the position of the last byte of the last accepted
token of either kind, as in Section 6.2.

Each flow keeps run counter c for each class-run token, which is 0 at the
start of the flow. At each position p of the flow the following steps are
taken in order.

1. Counter c is incremented if byte p belongs to class c and is set to 0 if
   it does not.
2. The run of class c ends at p if counter c is not 0 and at least one of
   these holds: the counter is at or above the maximum, byte p + 1 of the
   flow does not belong to class c, or p is the last byte of the flow.
3. A run of an enabled token that ends at p with a count at or above the
   minimum is a candidate at p, and its length is the count.
4. If literal tokens match at p and start after e, the longest is accepted,
   and on a tie the one with the lowest index. Otherwise, if runs are
   candidates at p, the longest is accepted, and on a tie the one with the
   lowest c. If a token is accepted, e becomes p and every counter is set to
   0.
5. A counter at or above the maximum is then set to 0, whether or not its run
   was accepted, and the next byte of the class starts a new run.

A run therefore counts only bytes after e. A literal token that ends inside a
run or at its last byte cuts the run, and the run's bytes up to that token
make no token. Of two runs that end at one byte only one can be accepted.
After a run is accepted, a run of another class that goes on counts only the
bytes after it.

Byte p + 1 in step 2 is the next byte of the flow's stream, also when it is
the first byte of the flow's next packet. A class-run token accepted at the
last byte of a packet without ``pl_flow_end`` is a boundary token. It is
reported with the flow's next packet, as that packet's first event, with
offset 16,383 (Section 5.1), since it is known only once that packet's first
byte has been seen. A literal token is never a boundary token.

The run outcomes at the edges of a flow are listed below.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
last byte of a packet with ``pl_flow_end``       runs end there and are decided in that packet
last byte of a packet without ``pl_flow_end``    runs are decided with the next packet's first byte, and an
                                                 accepted run is that packet's boundary token
next packet on the slot with ``pl_flow_new``     the old flow ends, and no class-run token is accepted at its last
                                                 byte (Section 7.6)
next packet lost to a core reset                 the boundary token's event is valid only if it was sent at or
                                                 before E2 (Section 7.7)
================================================ ==================================================================

The class-run registers can be rewritten between the packets of open flows
(Section 7.3). Steps 2 to 5 at the last byte of a packet without
``pl_flow_end`` are then taken with the setting in force when the flow's next
packet is scanned. A count at or above the new maximum ends its run there,
and the run's length can exceed that maximum.


7. Requests that meet
=====================

This section gives the outcome wherever two requests can meet on one address
or resource. The edges E0 to E2 of a core reset are defined in the
Hailstone-PPS Specification, Section 4.

7.1 Save and load of one slot
-----------------------------

A save and a load of one slot from the same lane never meet. The lane keeps a
copy of every context it has saved until the save is acknowledged. When a
packet's slot matches one of these copies, the lane starts the packet from
the copy and issues no load. After the acknowledge the copy is dropped and
a later packet of the slot loads its context. The outcome is the same
as a load issued after the save had been written.

A save and a load of one slot from different lanes cannot meet for an open
flow. The top sends a packet to the lane that holds an unretired packet of
the same slot, and a packet retires only after its save is acknowledged.
A load of the slot on another lane is therefore issued only after the save
has been written. Should a save and a load of one slot reach the context
partition from different lanes, they are served in grant order. A load
granted before the save returns the old word, and a load granted after it
returns the saved word.

7.2 Two lanes on one bank
-------------------------

When the queue heads of several ports address one bank in the same cycle,
the round-robin winner is granted first. Every other head waits one cycle for
each grant that the bank gives before it. Round robin lets each of the other
three ports in at most once ahead of a waiting head, so a head waits at most
3 cycles. A load that waits k cycles reaches the lane's context-load mux
7 + k cycles after the lane's request register. The requests behind a waiting
head wait with it, and the responses to each lane still return in request
order. Requests to different slots on one bank do not change each other's
data, and their order is free.

7.3 Table write while busy or enabled
-------------------------------------

A table write that arrives while CONTROL.enable = 1 or STATUS.busy = 1 is
refused. ``rg_ack`` rises with ``rg_err`` = 1 and ``rg_rdata`` = 0, and no
table changes. A table write that is accepted cannot meet a packet, because
enable is 0 and the slice is drained, and no packet can start until a later
access sets enable. Clearing enable does not stop a packet that has started.
The slice drains and STATUS.busy falls once every packet has retired.

7.4 Register access and the core reset
--------------------------------------

A core reset does not reset the register port front end. No register access
completes in the core from E2 until the core reset has released. An access
that reaches the core in that time waits, and ``rg_ack`` rises only after the
access has been carried out after release. This includes an access that the
host starts in the first cycle after ``rst_n`` rises.

An access that is being carried out at E2 can have taken effect before E2.
It is then carried out once more after release. The repeat is harmless
because a read has no side effect and the same write twice leaves the state
of one write. The host sees one acknowledge, with the response of the last
execution. The outcomes that a testbench must accept are these.

========================== ===================================================================
Access caught by the reset Outcome
========================== ===================================================================
read of ID or a table      the register's value, since neither changes over a core reset
read of STATUS or counter  the value before E2 or the value after release
write to a table           written once, or refused if acknowledged from a refused execution before E2
write to CONTROL           CONTROL after release holds 0 or the written value
========================== ===================================================================

Because a core reset clears CONTROL, the host writes CONTROL again after
every core reset before it sends payload.

7.5 Register access and the register-port reset
-----------------------------------------------

The register-port reset takes effect at the third rising edge of ``reg_clk``
at which ``reg_rst_n`` is sampled low, and releases at the third rising edge
at which it is sampled high. In between, ``rg_ack`` is 0 and ``rg_req`` is
not acted on. The core, its traffic, CONTROL, the tables and the counters are
not affected.

A core access caught by the register-port reset either completes in the core
or is dropped, and it has at most one effect. ``rg_req`` is a level, so a
request that is high when the front end releases is carried out as a new
access. A host that keeps ``rg_req`` high across the reset therefore sees its
access carried out again, without a second effect. An access that starts in
the first ``reg_clk`` cycle after ``reg_rst_n`` rises is carried out once the
front end has released.

This outcome needs a ``reg_clk`` period of at least twice the ``clk`` period,
and ``reg_rst_n`` low for at least three rising edges of ``reg_clk``
(Hailstone-PPS Specification, Section 4.2). With a faster ``reg_clk``, the
core can carry out a cut access with the words that the host drives after
it, or answer the next access with the cut one's result.

At power-up both resets must be asserted, and ``reg_rst_n`` must be low for at
least three rising edges of ``reg_clk`` before ``rst_n`` is released. The core
starts no access while it sees the register-port reset, because the front
end's request level is undefined until that reset has acted.

7.6 Flow end and flow new on one slot
-------------------------------------

A new flow never inherits the context of an earlier flow on its slot. A
packet with ``pl_flow_new`` starts from the initial context and issues no
load. The lane carries its state from one packet to the next only when both
have the same slot, the earlier packet lacks ``pl_flow_end`` and the later
one lacks ``pl_flow_new``. The cases are the following.

=========================================== ==============================================
Packets on one slot                         Outcome
=========================================== ==============================================
A with flow_end, then B with flow_new       B starts from the initial context, back to back
                                            or not, in one lane or in two. A saves nothing.
one packet with flow_new and flow_end       it starts from the initial context and saves
                                            nothing.
B with flow_new while the old flow is open  B starts from the initial context. The old flow
                                            ends at B and its packets ahead of B complete.
A with flow_end, then C without flow_new    outside this specification (Section 6.1)
=========================================== ==============================================

After B the slot holds B's save, or nothing new if B also has
``pl_flow_end``. In the class-run revision the runs that are open at the old
flow's last byte are never decided, so no class-run token is accepted there.
The order between the events of the old and the new flow on ``rs_data`` is
free. The dispatch rule happens to keep the old flow's events first, but a
testbench must not rely on it.

7.7 Core reset and flows in progress
------------------------------------

Beats and packets caught by a core reset are dropped as given in the
Hailstone-PPS Specification, Section 4. The context store survives the reset.
A flow that had no packet in flight at E0 keeps its stored context and can go
on after release. A flow that had a packet in flight at E0 must start again
with ``pl_flow_new``. Without it the outcome is outside this specification,
because the dropped packet's save may or may not have been written.

In the class-run revision the stored context also holds the run counters. A
flow that had no packet in flight at E0 keeps its open runs, and they are
decided in its next packet after release. A boundary token is an event of the
packet that reports it. If a core reset catches that packet, the boundary
token's event is valid when it was transferred on ``rs_data`` at or before
E2, as for the packet's other events, and is lost otherwise. The flow then
starts again with ``pl_flow_new``.
