============================
Hand-off views in mode shift
============================

1. Change
=========

Up to release 1.0 the hand-off wrote every Liberty view in mode ``func``,
so the chip could time mode ``shift`` only against the func model of the
slice. From ``d096951`` to ``23837eb`` it was changed to write each level's
views at SS, TT and FF in both modes. The func files keep their names and rules. The shift views are
named ``LEVEL_shift_CORNER.lib``, in file and library alike.

A partition's shift views are written by the partition view script, from
the routed database and parasitics that its func views came from, with
``SIGNOFF_MODE=shift``, one corner a session and without the driving cell.
The slice's shift views read the partitions' shift views of the same
corner in place of the func views that the top's flow lists. The manifest
script refuses a set when a partition's database, parasitics or
constraints differ from the hashes in the stamp that ``make views`` left
beside the func views. A set now holds 42 files, against 33 before.

2. Test run
===========

The layouts were built in a fresh clone at ``a774317``, stage by stage on
four threads (``final-pps_lane``, ``final-pps_ctx``, ``views``,
``final-pps_slice``, then ``classrun-lane``, ``classrun-views`` and
``classrun-top``), which gives the same targets as ``make layouts``. No
sign-off ran, so ``make handoff`` itself could not run. Instead the file
targets ``handoff-files-base`` and ``handoff-files-classrun`` were made with
``HANDOFF_DIR`` in a test folder and ``SIGNOFF_OUT`` pointing at a folder
whose ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` link to the
flow's extraction of each level (``final.spef`` of the partitions and
``eco_timing_func.spef`` of the top). These stand in for sign-off's
extraction in this test only, so the figures below are not sign-off
figures.

The file targets were made at ``23837eb`` and with the rules of
``a774317``, from the same inputs, and the written files were compared
byte for byte. The partitions' func views of both revisions were written
by ``make views`` and ``make classrun-views`` with each version of the
partition view script. The base set was written a second time at
``23837eb``, and all 19 written files came out the same.

2.1 Func files
--------------

Every func file that both versions write came out byte-identical in both
revisions, as the table below shows.

=============================================== =============== ==============
Files, each revision                            Count           Result
=============================================== =============== ==============
partition func Liberty and LEF (``make views``) 6 and 2         identical
slice func Liberty, SS, TT and FF               3               identical
slice LEF                                       1               identical
SDC of every level, func and shift              6               identical
=============================================== =============== ==============

2.2 Shift views
---------------

Every one of the nine shift views of each set has timing on every scan
port: setup and hold on each ``scan_in`` and clock-to-output on each
``scan_out``, against ``clk`` for chains 0 to 23 and against ``reg_clk``
for chain 24 (50 ports in the slice, 8 in each partition). OpenSTA read
the three slow shift views without error. The slice's SS view gives, for
example:

.. code-block:: text

   pin("scan_in[0]")   related_pin : "clk";  timing_type : setup_rising;
    values("-238.8,-237.21,-235.62,-232.78,-227.86,-221.61,-213.29,-202.99",\
   pin("scan_out[0]")  related_pin : "clk";  timing_type : rising_edge;
    values("742.6,793.91,844.94,947.01",\

The figures below are the first entry of each table (smallest slews and
load), in ps. Setup is negative and hold large because the arcs count from
the clock pin and take in the clock tree.

====================================== ========== ========== ==========
Arc, base set                          SS         TT         FF
====================================== ========== ========== ==========
slice ``scan_in[0]`` setup, ``clk``    -238.8     -179.8     -148.4
slice ``scan_in[0]`` hold, ``clk``     350.4      260.4      209.4
slice ``scan_out[0]`` from ``clk``     742.6      541.5      427.1
slice ``scan_in[24]`` setup, reg_clk   103.7      60.5       37.7
slice ``scan_in[24]`` hold, reg_clk    -39.8      -15.0      -2.9
slice ``scan_out[24]`` from reg_clk    302.4      216.8      167.6
lane ``scan_in[0]`` setup, ``clk``     -183.5     -127.2     -97.7
lane ``scan_in[0]`` hold, ``clk``      245.8      171.3      129.8
lane ``scan_out[0]`` from ``clk``      358.2      254.8      195.7
context ``scan_in[0]`` setup, ``clk``  -167.3     -130.5     -109.5
context ``scan_in[0]`` hold, ``clk``   244.7      186.1      150.1
context ``scan_out[0]`` from ``clk``   437.4      320.1      252.2
====================================== ========== ========== ==========

The func views already carry the same kinds of arcs on the scan ports. The
shift views differ from them at the clock pins (minimum period and pulse
width), at ``rst_n`` and ``reg_rst_n``, whose setup at SS moves from
-381.3 ps to +174.3 ps and from +221.3 ps to +585.3 ps because
``test_mode`` takes them past their synchronizers, and at the input of
each lane's chain 3 (the lane's ``scan_in[3]``, the slice's ``scan_in`` 3,
7, 11 and 15), by up to 9.5 ps of setup at SS. The slice's ``scan_in[24]``
differs by 0.02 ps at FF. ``scan_en`` and ``test_mode`` have no arcs in
either mode, since each mode holds them by case analysis.

The class-run set covers the same ports. Its context partition's shift
views are identical to the base set's, the scan ports of its lane and
slice have the same figures in both modes, and its slice gives -209.7 ps of
setup on ``scan_in[0]`` and 775.8 ps from ``clk`` to ``scan_out[0]`` at SS.

2.3 Manifest script
-------------------

The script's ``prepare`` step was run on both sets. It reported only the
three missing sign-off reports of each, and in each set the 19 files that
the scripts write matched its plan, with nothing missing and nothing extra. With a copy of the
lane's stamp whose database hash was zeroed, it also reported

.. code-block:: text

   handoff base: build/pps_lane/route.odb is not the file that the func views of pps_lane were written from

and with the database's line removed, or the context partition's stamp
missing, it named the stamp.

2.4 Runtime
-----------

With ``HANDOFF_JOBS=4`` on a machine at a load of about 9, the file
targets took 34.2 s for the base set and 31.2 s for the class-run set. The
rules of ``a774317`` took 23.0 s for both sets in one make. A set now
needs 18 sessions of the router instead of 9, so ``make handoff`` will take
about 45 s longer than before at four jobs, and less with more.

3. Not checked
==============

* ``make handoff`` has not run with the shift views after a full sign-off,
  so the sign-off match, the copied files and ``MANIFEST.csv`` of a
  complete set have not been seen, and no shift view has been written from
  sign-off's extraction.
* No chip-level timing run has read the shift views, and their arcs were
  not compared with a flat timing run in mode ``shift``.
* The views still leave out the constraints' ``-to`` exceptions.
* The manifest script has no tests of its own in ``tests/``.
