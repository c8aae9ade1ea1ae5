=====================================================
Run r7: make signoff at LANES = 4
=====================================================

1. Run
======

Run r7 is ``make FLOW_WORK=build/flow_l4 signoff`` from an empty work
folder at commit e2f34a2 (the RTL of f839ff6), the flow at 8 threads and the
router and ECO stage at 12. Its synthesis, placement and tree repeat runs
p7 and c6 exactly: the tree step ends at -3.59 ps of setup and +7.84 ps of
hold, and global routing at 677,590 um of wire without overflow, the
figures of runs/p7_lanes_four.rst. A bench, mutant and CI run shared the
machine during the router and the ECO stage.

=================  ==========  ===================================
Stage              Elapsed     Result
=================  ==========  ===================================
Global placement   7 min 37 s  timing-driven, routability-driven
Clock tree         11 min 37   setup -3.59 ps, hold +7.84 ps
Global route       10 min 00   no overflow
Detailed route     83 min 38   0 violations
=================  ==========  ===================================

2. ECO stage
============

The stage's own extraction of the routed database and its repair:

.. code-block:: text

   eco routed: worst setup -19.5 ps, setup TNS -177.8 ps, worst hold -10.0 ps
   eco routed: 134 slew and capacitance misses
   eco: 2081 cells new, resized, moved or abutting those; 6476 nets routed again
   eco: incremental routing ended with 467 violations
   eco: full routing ended with 467 violations
   eco after repair: worst setup -18.3 ps, setup TNS -25.2 ps, worst hold 0.9 ps

The incremental route and the full route again both stopped at the same
count, as in r6 with 8 lanes (611 there), and the stage went on with its
warning. The cause was not looked into in this run.

3. Sign-off
===========

The sign-off run had not ended when this record was written, so run r7
has no sign-off verdict and no slack of sign-off's yet. These checks had
ended:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  crossings    7 of 7 items passed, 2330 s
   PASS  grid         7 of 7 items passed, 2460 s
   PASS  equiv        6 of 6 items passed, 2483 s

Slack, clocks, electrical, routing, DRC, IR drop, power and gate-level
simulation were still running, and the own scripts had not started. The
cell count (91,747, 0% SLVT) and the final utilization (57.82%) are those of
checks/vt_share.tcl and checks/utilization.tcl run by hand on the final
database.
