==========================================
Runs for the second review's cases
==========================================

1. Design
=========

Five cases from a second review of the plan were turned into testbench runs
(``stale_copy``, ``save_overtake``, ``event_burst``, ``answered_reset`` and
``disable_mid_packet``), and the workload run gained three rounds of event
bursts inside its measured window. On the RTL of commit ``e4c94a4`` the
stale-copy, save-overtake and disable runs passed. The other three failed:

.. code-block:: text

   event_burst     10.218 bytes a cycle (at least 16), a lane held 8 packets in flight on every stalled cycle
   workload        14.261 bytes a cycle, the burst phase alone 9.507
   answered_reset  9 misses: table writes that waited through a core reset were refused after release

The clock is 1.125 GHz (888.8 ps). Setup is timed at SS and hold at SS and
FF, with 5% derates, 27 ps of setup and 8 ps of hold uncertainty, as in the
other records. The top runs below start from the routed partitions of this
session; runs T1 to T4 reused the partitions of commit ``e262425`` and a
top RTL that was changed between them.

2. In-flight tracking
=====================

A packet retires only once its last event has left the egress, and the
egress gives each lane one event in four cycles during a burst. Each lane
therefore needs about 32 packets of 64 bytes in flight to cover a burst of
128 events. The first change kept the 8-entry design and made each lane's
FIFO of slots 32 entries deep, so that the lookup compared the head's slot
with 128 entries. That alone broke the random runs: the lane's own
``in_ready`` counts buffer words only, and its descriptor FIFO of 8 had been
kept from overflowing by the 8 in-flight entries. The top now also counts
each lane's packets that are not yet done.

Run T1 of that top missed setup by 85 ps after the clock tree. The path ran
from ``u_lane1/event_valid`` (432 ps after the lane's clock pin in its view)
through six buffers to the enable of a root-gate copy in another quarter.
Each lane's skid buffer now has its own clock gate beside that lane's event
pins, and the lanes' done pins are captured on the free clock, so no
partition output reaches the root gate's enable. With that (T2), global
routing failed in the west channel:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 174% near (11.4, 117.4) um.
   [ERROR GRT-0232] Routing congestion too high.

The slot lookup was then rebuilt as a table of up to 8 flows for each lane,
with a packet count each, and a FIFO of 3-bit flow numbers, one for each
packet in flight. The lookup compares the head's slot with 32 entries, as
the 8-entry design did. Run T3 routed with no overflow. The register block's
change for the four-state check (section 4) moved the root gate's enable
paths from -198.6 ps to +7.7 ps after the tree (T4).

The workload with bursts then measured 15.487 bytes a cycle. A probe of the
dispatch showed every stall on lanes 0 and 1 with 8 packets not yet done:
short packets waited behind a long one in the lane's buffer, which had room
for them. The lane's descriptor FIFO is now 32 entries deep, one for each 64
bytes of buffer. The workload then stalled on 32 packets in flight, and an
in-flight FIFO of 48 entries removed the last stall. The workload measured
16.000 bytes a cycle on seeds 1 to 3, with the burst phase at 16.000.

3. Lane outline
===============

The 32-entry descriptor FIFO took the lane from 22,087 to 23,957 cells in
synthesis, and the placed lane from 43.2% to 46.9% of the old outline. The
lane is now 103.68 um tall (was 95.85 um), which gives 43.3%, and the die
grows to 287.712 x 367.200 um. The aspect ratio is 1.22.

============================  ============  ============  ============
Lane                          Run L4        Outline kept  Run L5
============================  ============  ============  ============
Outline                       126.1 x 95.9  126.1 x 95.9  126.1 x 103.7
Cells placed                  24,427        26,314        26,328
Utilization                   43.2%         46.9%         43.3%
Setup at placement            +56.8 ps      +74.7 ps      +48.8 ps
grammar_loop at placement     +131.7 ps     +130.1 ps     +114.8 ps
Setup, hold after the ECO     +14.7, +9.0   not run       +29.4, +10.1
grammar_loop after the ECO    +14.7 ps      not run       +40.0 ps
============================  ============  ============  ============

4. Register port
================

The four-state check of the netlists left the register block's state machine
unknown one cycle after the core's reset released. The request level from
the register port is undefined until the port's own reset has acted, and
``acknowledge`` has no reset by design, so the first access could start
from an unknown request. The core now starts no access while it sees the
port's reset through a synchronizer of its own. The power-up order of the
two resets is stated in the interface.

``answered_reset`` showed that a table write which waited through a core
reset was refused after release, because ``busy`` still saw the lanes'
idle pins low. No access now starts until every partition has been seen idle
after a core reset.

5. Top runs
===========

Every run is timed in mode func after its ECO round, with extracted
parasitics. T1 and T2 were stopped after global routing.

====  ===============================================  =========  =========  =========  ========
Run   Change                                           Setup SS   Hold FF    Overflow   Cells
====  ===============================================  =========  =========  =========  ========
T1    slot FIFOs of 32 (128-entry lookup)              -83.0 ps   n/a        84 edges   18,002
T2    T1 with skid gates and captured done pins        failed     n/a        2% of die  18,361
T3    flow tables, FIFOs of 32                         +4.9 ps    +10.1 ps   0          n/a
T4    T3 with the register port held off after reset   +9.7 ps    +10.4 ps   0          15,989
R7    T4 with FIFOs of 48 on lanes of 103.68 um        +3.9 ps    +10.0 ps   1 edge     16,803
====  ===============================================  =========  =========  =========  ========

T1's setup figure is from global routing. Cells are those placed. In R7 the
global route left one gcell edge one track over its adjusted capacity before
detailed routing, which ended with no router marker. Its channels are used
as follows (west channel 49.9%, east 14.1%, south 11.3%, the others under
11%).

6. Not run
==========

The sign-off figures of these layouts are in ``partition_route.rst`` and
``slice_route.rst``. Gate-level runs and mutants of the new RTL are those of
the sign-off runs.
