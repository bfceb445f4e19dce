=====================
Floorplan check runs
=====================

1. Check
========

``scripts/check_floorplan.py`` reads a placed DEF, the LEFs of its cells,
macros and partitions, and the level's flow settings (``flow/LEVEL/config.mk``).
It prints one line per item and exits with 1 on any miss. ``make
check-floorplan-LEVEL`` runs it on ``build/LEVEL/place.def``. The items are
the following.

================= ===========================================================================
Item              Rule
================= ===========================================================================
utilization       cells, taps and macros over the core: lane 43%, context 46%, within 1.5 points
aspect ratio      lane outline width over height from 1.27 to 1.33
keep-out          no row and no cell within MACRO_ROWS_HALO_X and _Y of a macro or partition
pin sides         every signal port on the edge of its interface, and no port without a rule
orientation       lane buffer SRAMs face east, event SRAM faces west; lanes 2 and 3 in MX
channels          at the top, every partition edge within 12 um of a neighbour or the die edge
ctx\_ rows        at the top, each lane's ctx\_ pin over its ctxN\_ pin of the context partition
scan chains       count, and each chain from scan_in[i] to scan_out[i] from placement on
routing layers    MAX_ROUTING_LAYER M6 for partitions and M7 at the top, no signal pin or wire
                  above it, partition supply pins on M6
================= ===========================================================================

Before placement an unstitched chain is reported as information only; from
placement on it is a miss.

2. Results on placed databases
==============================

The check was run on the lane and the context partition as placed by the
partition flow, and on the slice top placed with their views.

============= ================================ ======== ====================================
Level         Database                         Result   Figures
============= ================================ ======== ====================================
pps_lane      build/pps_lane/place.def         PASS     utilization 43.2%, 4 chains of 1,342
pps_ctx       build/pps_ctx/place.def          PASS     utilization 46.3%, 4 chains of 1,421
pps_slice     build/pps_slice/place.def        PASS     channels 2.16 to 12.0 um, 25 chains
pps_slice     build/pps_slice/floorplan.def    PASS     chains 20 to 24 not stitched (info)
============= ================================ ======== ====================================

The same slice floorplan DEF checked as a placed stage fails, as it must:

.. code-block:: text

   MISS  scan chain 20: not stitched (stitched from placement on)
   MISS  scan flops on chains: 0 of 3068
   FAIL: 6 missed

3. Bad inputs
=============

The script's own test mode (``--make-bad pin``, ``macro`` or ``outline`` with
``--out FILE``) writes a copy of a good DEF with one fault. Four faulty
copies were checked, and each failed with exit status 1 on exactly the item
that was broken.

============================================ =============================== ======
Fault                                        Items that failed               Exit
============================================ =============================== ======
slice: pl_bytes[0] moved to the east edge    pins pl_* (149): west           1
slice: u_ctx turned from N to S              partition u_ctx, 4 ctx\_ rows   1
lane: u_buffer_lo SRAM turned from FN to FS  macro pins face west            1
lane: die made a tenth taller                aspect ratio                    1
============================================ =============================== ======

The lines of the three runs were these.

.. code-block:: text

   moved pin pl_bytes[0] from the west edge to (287.67, 122.94)
   MISS  pins pl_* (149): west, not there: pl_bytes[0]
   FAIL: 1 missed

   turned macro u_ctx from N to S
   MISS  partition u_ctx: S, target N
   MISS  ctx_ row of u_lane0: 0 of 271 pins over ctx0_
   MISS  ctx_ row of u_lane1: 0 of 271 pins over ctx1_
   MISS  ctx_ row of u_lane2: 0 of 271 pins over ctx2_
   MISS  ctx_ row of u_lane3: 0 of 271 pins over ctx3_
   FAIL: 5 missed

   turned macro u_buffer.u_buffer_lo.u_sram from FN to FS
   MISS  macro u_buffer.u_buffer_lo.u_sram (FS): pins face west, target east
   FAIL: 1 missed

The aspect ratio item was added with the lane's outline of 130.464 x 100.170
um. On the placed lane of that outline it passed at 1.302:1, and on a copy
written with ``--make-bad outline`` it failed alone:

.. code-block:: text

   made the die 100.170 -> 110.187 um tall
   MISS  aspect ratio 1.184:1 (130.464 x 110.187 um), target 1.27 to 1.33
   FAIL: 1 missed

4. Not checked
==============

No database was routed yet, so the routing-layer item saw no signal wires
("none routed yet"). The top has no utilization target and reports its
channel use in ``build/pps_slice/place_channels.txt`` instead. Scan chains
inside a partition are followed only in the partition's own check; at the
top a chain is followed from its port to the partition's scan_in pin and from
the matching scan_out pin back to its port.
