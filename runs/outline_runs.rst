===================
Lane outline at 1.3
===================

1. Outline
==========

The 32-entry descriptor FIFO had made the lane 103.680 um tall at 1.22:1.
The lane was outlined again near 1.3:1 at the same area. Its width stays a
whole number of placement sites, and with the 12 um channel a whole number
of M5 tracks, so that the ``ctx_`` rows of the lanes and of the context
partition still line up. Its height is a whole number of rows. The context
partition stays as wide as two lanes and the channel, at the same area, and
the die follows from the scripts.

=================== ===================== ===================== ================
Level               Before                After                 Die area goal
=================== ===================== ===================== ================
lane                126.144 x 103.680 um  130.464 x 100.170 um  12,948 to 13,209
                    13,078.6 um2, 1.217:1 13,068.6 um2, 1.302:1
context partition   264.288 x 127.170 um  272.928 x 123.120 um  33,273 to 33,946
                    33,609.5 um2          33,602.9 um2
slice die           287.712 x 367.200 um  296.352 x 357.210 um  104,591 to 106,704
                    105,647.8 um2         105,860.9 um2
widest channel      12.000 um             12.000 um
=================== ===================== ===================== ================

The lane run on the new outline is L6, the context partition runs are C5
and C6, and the top on their views is R8. The flow's figures are below,
setup at SS and hold at FF in mode ``func``, with the flow's own
extraction after routing.

============================ =============== ===============
Lane                         Run L5          Run L6
============================ =============== ===============
Outline                      126.1 x 103.7   130.5 x 100.2
Cells placed                 26,328          26,317
Utilization                  43.3%           43.3%
Setup at placement           +48.8 ps        +70.5 ps
grammar_loop at placement    +114.8 ps       +133.3 ps
grammar_loop at global route not recorded    +60.1 ps
Setup, hold after the ECO    +29.4, +10.1 ps +55.9, +10.1 ps
grammar_loop after the ECO   +40.0 ps        +72.7 ps
============================ =============== ===============

Placed setup and loop slack both came out higher than in L5. The paths of
the two runs were not compared one by one, so no cause is given for it.

2. Context partition and global routing
=======================================

C5 took the context partition to the new outline with the old settings.
Global routing ended with four gcell edges one track over their adjusted
capacity (two on M3, two on M6), where C4 had one, and the tightest area
was at 121% of what detailed routing can fill:

.. code-block:: text

   Total          3530811        818791           23.19%             1 /  1 /  4
   [INFO GRT-9011] Tightest area (119.7, 29.6) (122.0, 31.9) um: 121% of what detailed routing can fill; 7.7% of the die is above 100%.

Every congested edge lies at the west (pin) edge of bank 3, at its bottom
corner and over the bank on M6. The nets on them are the read data of all
eight banks (for example ``u_bank0.u_sram/rd_out[56]`` to
``u_bank7.u_sram/rd_out[56]``) and the buffers of the response muxes that
select them. The placer puts the four lanes' response muxes together, at the
south end of the channel between banks 2 and 3, beside the pair of banks 3
and 4 that stand back to back in the middle. The read data of banks 4 to 7
crosses that pair on M6, the only horizontal layer over the banks, and comes
down at bank 3's pin edge, where bank 3's own 128 read pins leave too.

Runs to global route judged the remedies. B repeated C5, because the
setting was not passed to the flow. C and D, with no capacity kept back on
M5 and M6 over the banks, overflowed on thousands of edges and were
dropped.

=== ========================================================= ========== ==========
Run Change against C5                                         Overflow   Setup, GRT
=== ========================================================= ========== ==========
C5  none (keep-out 2.16 um, density 0.35)                     4 edges    -25.9 ps
A   soft blockage at 20% over (95, 1) to (145, 45) um         2 edges    -35.8 ps
E   keep-out beside the banks 4.32 um                         5 edges    -8.0 ps
F   placement density 0.30                                    3 edges    -76.6 ps
H   keep-out 4.32 um and density 0.30                         0          -14.9 ps
=== ========================================================= ========== ==========

The blockage moved the spot up bank 3's edge. The wider keep-out leaves the
banks' pin edges room for the read pins' escapes, and the lower density
spreads the muxes, and only both together removed the overflow. C6 is H
taken to the end. Its ECO round first repaired hold with no setup margin,
as C4 had, and in C5 that took the worst setup path from +29.8 ps to
+0.6 ps with hold buffers on the driver of a shared net. The ECO's hold
repair now keeps a setup margin of 15 ps (the top's keeps 5 ps).

========================== =============== =============
Context partition          Run C5          Run C6
========================== =============== =============
Cells placed               21,382          21,822
Utilization                46.4%           46.7%
Setup at placement         +65.3 ps        +59.4 ps
Overflow at global route   4 edges         0
Setup, hold before the ECO +29.8, -12.5 ps -1.5, +0.8 ps
Setup, hold after the ECO  +0.6, +10.1 ps  +4.2, +9.6 ps
========================== =============== =============

The worst setup path of C6 after the ECO runs from ``ctx2_req_data[74]``,
budgeted from the mean clock arrival, through five hold buffers into lane
2's request queue. The top R8 on the views of L6 and C6 ended global
routing with no overflow and its ECO at +28.1 ps setup and +10.1 ps hold.
