=====================================================
Run r1: routing of run c1, stopped
=====================================================

1. Run
======

Run r1 is ``make final`` on the clock tree of run c1 (commit 65cde2d), at 8
threads. Global routing passed. Its first attempt also ran the flow's timing
repair after global routing, which sized and buffered for 15 minutes while
the worst slack stayed at -102 ps, so that repair was switched off
(``SKIP_INCREMENTAL_REPAIR``) and routing started again from the tree.

2. Global routing
=================

Global routing ended with no overflow. M2 is the fullest layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              669965        323767           48.33%             0 /  0 /  0
   M3              923320        332232           35.98%             0 /  0 /  0
   M4              708947        173080           24.41%             0 /  0 /  0
   M5              793020         64412            8.12%             0 /  0 /  0
   M6              605849        115910           19.13%             0 /  0 /  0
   M7              612658          8204            1.34%             0 /  0 /  0
   Total          4313759       1017605           23.59%             0 /  0 /  0

With global-routing parasitics the worst setup slack was -116.8 ps, with
199 failing endpoints.

3. Detailed routing
===================

The first pass of detailed routing took 46 minutes and 28.8 GB, and left
32,155 violations, most of them on M2 (end-of-line keep-out 9,879, recheck
6,192, shorts 2,886):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32155.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   Short                0   2886     97    562     22    269     16
   eolKeepOut           0   9879      0   1152      0    823      0
   [INFO DRT-0267] cpu time = 05:46:11, elapsed time = 00:46:16, memory = 26951.84 (MB)

The second pass had reached 30% after 22 minutes when the run was stopped.
At that rate the route would not have ended in time for a whole sign-off
run, and the tree that it routes had already been replaced (run c2: 810
hold buffers in place of 10,657). No GDS and no whole sign-off run came
from r1.

4. Next
=======

The 10,657 hold buffers of c1 add about 10% to the cell count, most of
them in chains on the M2-crowded lane and register-file region. Routing
starts again from the tree of run c2 once its hold repair is mended. The
number of detailed routing passes is left at the platform's default.
