==========
Run record
==========

Every run that decided something is listed below, with the stage it reached
and its main figures. Setup and TNS are the worst in mode func at the SS
corner. Hold, overflow and DRC have no figure until a run builds clock trees
and routes. Area is the standard-cell area without macros. Each run has a
short record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - L1
     - lane
     - placement
     - -11.9 ps
     - -115 ps
     - not run
     - not run
     - not run
     - 4,779 um2
     - ``partition_place.rst``
   * - L2
     - lane
     - placement
     - +44.2 ps
     - 0
     - not run
     - not run
     - not run
     - 4,052 um2
     - ``partition_place.rst``
   * - L3
     - lane
     - placement
     - +56.8 ps
     - 0
     - not run
     - not run
     - not run
     - 4,052 um2
     - ``partition_place.rst``
   * - C1
     - context
     - placement
     - +23.6 ps
     - 0
     - not run
     - not run
     - not run
     - 3,592 um2
     - ``partition_place.rst``
   * - C2
     - context
     - placement
     - +44.8 ps
     - 0
     - not run
     - not run
     - not run
     - 3,685 um2
     - ``partition_place.rst``
   * - A to G
     - slice
     - placement
     - -2,678 to +29 ps
     - see record
     - not run
     - not run
     - not run
     - see record
     - ``slice_place.rst``
   * - H
     - slice
     - placement
     - +18.7 ps
     - 0
     - not run
     - not run
     - not run
     - 2,461 um2
     - ``slice_place.rst``
   * - R1
     - slice
     - ECO
     - +9.2 ps
     - 0
     - +12.2 ps
     - 0
     - 0
     - not taken
     - ``slice_route.rst``
   * - R5
     - slice
     - ECO
     - +18.3 ps
     - 0
     - +10.3 ps
     - 1 edge
     - 0
     - 2,552 um2
     - ``slice_route.rst``
   * - R6
     - slice
     - ECO
     - +43.8 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 2,628 um2
     - ``slice_route.rst``
   * - L4
     - lane
     - ECO, sign-off
     - +31.6 ps
     - 0
     - +7.0 ps
     - 0
     - 0
     - 4,184 um2
     - ``partition_route.rst``
   * - C3
     - context
     - ECO, sign-off
     - +20.4 ps
     - 0
     - +7.1 ps
     - 1 edge
     - 0
     - 3,960 um2
     - ``partition_route.rst``
   * - T1 to T4
     - slice
     - global route to ECO
     - -83.0 to +9.7 ps
     - see record
     - +10.1 to +10.4 ps
     - 0 to 2% of die
     - 0
     - see record
     - ``review_runs.rst``
   * - L5
     - lane
     - ECO
     - +29.4 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 4,472 um2 (placed)
     - ``review_runs.rst``
   * - R7
     - slice
     - ECO
     - +3.9 ps
     - 0
     - +10.0 ps
     - 1 edge
     - 0
     - 2,616 um2 (placed)
     - ``review_runs.rst``
   * - L5
     - lane
     - sign-off
     - +39.1 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - 4,631 um2
     - ``signoff_runs.rst``
   * - C4
     - context
     - sign-off
     - +20.4 ps
     - 0
     - +7.1 ps
     - 1 edge
     - 0
     - 3,960 um2
     - ``signoff_runs.rst``
   * - R7
     - slice
     - sign-off, first run
     - met (36 of 36)
     - 0
     - met
     - 1 edge
     - 0
     - see record
     - ``signoff_runs.rst``
   * - R7
     - slice
     - sign-off, fourth run (PASS)
     - +4.3 ps
     - 0
     - +6.7 ps
     - 1 edge
     - 0
     - 3,252 um2
     - ``signoff_runs.rst``
   * - C5
     - context
     - ECO
     - +0.6 ps
     - 0
     - +10.1 ps
     - 4 edges
     - 0
     - 3,708 um2 (placed)
     - ``outline_runs.rst``
   * - L6
     - lane
     - ECO
     - +55.9 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 4,467 um2 (placed)
     - ``outline_runs.rst``
   * - C6
     - context
     - ECO
     - +4.2 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 3,821 um2 (placed)
     - ``outline_runs.rst``
   * - R8
     - slice
     - ECO
     - +28.1 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - see record
     - ``outline_runs.rst``
   * - L6
     - lane
     - sign-off, clean clone
     - +57.5 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 4,626 um2
     - ``signoff_runs.rst``
   * - C6
     - context
     - sign-off, clean clone
     - +6.1 ps
     - 0
     - +5.0 ps
     - 0
     - 0
     - 4,071 um2
     - ``signoff_runs.rst``
   * - R8
     - slice
     - sign-off, clean clone (FAIL: slew)
     - met
     - 0
     - met
     - 0
     - not run
     - see record
     - ``signoff_runs.rst``
   * - L6, C6
     - lane, context
     - sign-off, third clean run (PASS)
     - +57.5, +6.1 ps
     - 0
     - +9.1, +5.0 ps
     - 0
     - 0
     - 4,626, 4,071 um2
     - ``signoff_runs.rst``
   * - R8
     - slice
     - sign-off, third clean run (FAIL: rtl)
     - +13.8 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 3,339 um2
     - ``signoff_runs.rst``
   * - CL1
     - class-run lane
     - ECO
     - +37.5 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 5,466 um2 (placed)
     - ``classrun_runs.rst``
   * - CL2
     - class-run lane
     - placement, synthesis for area
     - +57.1 ps
     - 0
     - not run
     - not run
     - not run
     - 5,451 um2 (placed)
     - ``classrun_runs.rst``
   * - CL3
     - class-run lane
     - placement, no optional repair
     - +34.6 ps
     - 0
     - not run
     - not run
     - not run
     - 5,397 um2 (placed)
     - ``classrun_runs.rst``
   * - CL4
     - class-run lane
     - ECO, clock gates of 16 on release 1.0's RTL
     - +15.8 ps
     - 0
     - +7.4 ps
     - not read
     - not read
     - 5,300 um2 (placed)
     - ``classrun_runs.rst``
   * - CL5
     - class-run lane
     - placement, gates of 16, decoded short-run bounds
     - +56.3 ps
     - 0
     - not run
     - not run
     - not run
     - 5,320 um2 (placed)
     - ``classrun_runs.rst``
   * - CL6
     - class-run lane
     - ECO, gates of 24, decoded short-run bounds
     - +35.5 ps
     - 0
     - +8.4 ps
     - not read
     - not read
     - 5,258 um2 (placed)
     - ``classrun_runs.rst``
   * - CL7
     - class-run lane
     - clock tree, gates of 32, decoded short-run bounds
     - +44.5 ps (placement)
     - 0
     - not run
     - not run
     - not run
     - 5,230 um2 (placed)
     - ``classrun_runs.rst``
   * - CS1
     - class-run slice
     - ECO
     - +4.7 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 2,582 um2 (placed)
     - ``classrun_runs.rst``
   * - L6, C6, R8
     - base, three levels
     - sign-off, fourth clean run (PASS)
     - +57.5, +6.1, +13.8 ps
     - 0
     - +9.1, +5.0, +9.9 ps
     - 0
     - 0
     - 4,626, 4,071, 3,339 um2
     - ``signoff_runs.rst``
   * - CL1, C6, CS1
     - class-run, three levels
     - sign-off, fourth clean run (PASS)
     - +47.4, +6.1, +15.0 ps
     - 0
     - +9.1, +5.0, +9.6 ps
     - 0
     - 0
     - 5,640, 4,071, 3,244 um2
     - ``classrun_runs.rst``
   * - L6, C6, R9
     - base, three levels
     - sign-off, release 1.1 clean run (PASS)
     - +57.5, +6.1, +21.9 ps
     - 0
     - +9.1, +5.0, +10.1 ps
     - 0
     - 0
     - 4,626, 4,071, 3,397 um2
     - ``signoff_runs.rst``
   * - CL6, C6, CS2
     - class-run, three levels
     - sign-off, release 1.1 clean run (PASS)
     - +35.5, +6.1, +32.7 ps
     - 0
     - +8.4, +5.0, +10.2 ps
     - 0
     - 0
     - 5,483, 4,071, 3,224 um2
     - ``classrun_runs.rst``
   * - C7
     - context
     - ECO, scan_in port buffers
     - +0.2 ps (sign-off)
     - 0
     - +7.0 ps
     - not read
     - not read
     - not read
     - ``signoff_runs.rst``
   * - CL8
     - class-run lane
     - ECO, marker count
     - +28.2 ps (sign-off)
     - 0
     - +8.7 ps
     - not read
     - not read
     - not read
     - ``classrun_runs.rst``
   * - CL9
     - class-run lane
     - sign-off, clean run at cdd90d4 (FAIL, port skew)
     - +14.5 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 5,444 um2
     - ``classrun_runs.rst``
   * - L7, C6, R10
     - base, three levels
     - sign-off, release 1.2 clean run (PASS)
     - +53.2, +6.1, +35.0 ps
     - 0
     - +4.4, +5.0, +8.3 ps
     - 0
     - 0
     - 4,631, 4,071, 3,203 um2
     - ``signoff_runs.rst``
   * - CL10, C6, CS3
     - class-run, three levels
     - sign-off, release 1.2 (PASS)
     - +40.3, +6.1, +29.7 ps
     - 0
     - +8.3, +5.0, +9.9 ps
     - 0
     - 0
     - 5,479, 4,071, 3,250 um2
     - ``classrun_runs.rst``

Further records: ``floorplan_check.rst`` (the floorplan and scan check on
good and faulty layouts), ``ci_checks.rst`` (the placement gate) and
``handoff_views.rst`` (the hand-off's views in mode shift).
