=======================
Hailstone-PPS Documents
=======================

The design is described in the following documents.

* `Specification <spec.rst>`_, the design, its clocks, resets, pipelines,
  floorplan, budgets and throughput.
* `Interface <interface.rst>`_, the ports of every level, the register map,
  the formats, the stream semantics and the outcome of requests that meet.
* `Design review <design_review.rst>`_, the faults found in the plan, their
  fixes and the tests that cover them.
* `Integration <integration.rst>`_, what a chip needs to place the slice.
