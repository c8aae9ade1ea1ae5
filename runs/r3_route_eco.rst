=======================================================
Run r3: routing of c3 to the end, and the routed ECO
=======================================================

1. Run
======

Run r3 routes the clock-tree database of run c3 (RTL 856541e, flow of
commit e07e69a, made at 6 threads) with the routing settings of commit
3a97b51. Global routing ran at 5 threads, detailed routing and every later
step at 12. The work folder was a copy of c3's results, and the commands were
ORFS's own targets (do-5_1_grt, do-5_2_route, do-5_3_fillcell, then the
ECO stage's script through ORFS's run target, do-finish and do-gds), with
the settings that flow/config.mk holds at this commit.

2. Global routing
=================

Three global routings of the same database were made side by side, each
about 20 minutes (15 of them the pin access analysis):

=======  ============================  ==============  ==============  =========
Run      Layer adjustments             M2 demand       M3 demand       Wire (um)
=======  ============================  ==============  ==============  =========
r3s      0.25 on every layer (stock)   318,884 (47.6%) 323,420 (35.0%) 734,227
r3a      M2 0.45, M3 0.35              258,970 (54.1%) 305,033 (39.6%) 740,819
r3b      M2 0.6, M3 0.45, M4 0.3       198,995 (60.9%) 278,054 (44.1%) 752,389
=======  ============================  ==============  ==============  =========

Usage in brackets is of the derated capacity. None overflowed, but r3b
needed nine extra rip-up iterations. Run r3s equals r2. Run r3a went on to
detailed routing, and its settings are now the flow's (PRE_GLOBAL_ROUTE_TCL,
flow/scripts/grt_layers.tcl).

3. Detailed routing
===================

The router converged in 1 h 37 min at 12 threads, after 8 minutes of pin
access, with a peak of 31.7 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27170.    (iteration 0, 29 min)
   [INFO DRT-0199]   Number of violations = 3056.     (iteration 1, 37 min)
   [INFO DRT-0199]   Number of violations = 1768.     (iteration 2, 20 min)
   [INFO DRT-0199]   Number of violations = 25.       (iteration 3, 9 min)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 566024 um.
   Total number of vias = 1062174.

The first pass left 27,170 violations against r2's 32,272 and took 29
minutes against 37 (at 8 threads there). Wire by layer: M2 128,038 um, M3
184,648, M4 139,254, M5 43,524, M6 66,301, M7 4,257.

The filler step of ORFS then stopped with DPL-0050, since only LVT fillers
were given and the RVT clock gates and port buffers need RVT fillers
beside them. With both flavours (commit 58d0c4e) it placed 104,546
fillers.

4. The routed database before the ECO
=====================================

The flow's extraction (OpenRCX) gave, over both corners:

.. code-block:: text

   eco routed: worst setup -24.6 ps, setup TNS -329.5 ps, worst hold -18.7 ps

A sign-off run of the layout and timing checks on a copy of this database
(named as the final one; not a whole run) agreed on the slack and found
three more kinds of miss:

=====================  ====================================================
Item                   Sign-off's figure
=====================  ====================================================
setup, func, SS        -24.6 ps, 41 of 27,672 endpoints, -329.5 ps in all,
                       ``u_axis/a2_dy_square[15]`` to ``a3_row_high[20]``
hold, func, FF         -18.5 ps, 67 endpoints, scan shift paths into ``SI``
                       and two register-file data inputs
slew, SS               94 pins over 320 ps, worst 504.6 ps at
                       ``u_axis/u_gate_a3/icg/ENA``; clock gate enables
                       and test enables
port buffers           8 scan ports wired straight to flops
grid                   209,092 filler supply pins unconnected (ORFS's
                       filler step runs no global_connect; its final
                       report step does)
=====================  ====================================================

Routing (the router's checker afresh, opens, shorts), macros, placement and
the corners passed on it. The slew misses come from enables that fan out to
the clock gates of all eight lanes, whose slew was repaired at placement
and not again after the tree and the routing.

5. The ECO stage
================

flow/scripts/eco.tcl was run three times on this database, each at 12
threads, and none finished:

* With the routed database read afresh and ``global_route
  -start_incremental``, setup repair's rebuffering stopped with RSZ-0074
  (no global route to one of a net's pins).
* With sizing only, setup repair resized 249 cells and the hold pass added
  6 buffers, but ``global_route -end_incremental`` was still in maze routing
  after 25 minutes, and was stopped.
* The third kept no global routing in memory (commit a48095a). It buffered
  25 ports, mended slew with 23 buffers on 11 nets, sized 244 cells for
  setup (RSZ-0062: not every miss repaired) and added 458 hold buffers.
  Legalisation then moved 5,637 cells, and the wires of 9,091 nets were
  removed. A full global routing took 39 seconds. The detailed router left
  11,695 violations after its first pass (30 min) and 1,508 after the second
  (35 min), and stopped in the third with:

  .. code-block:: text

     [ERROR DRT-1231] Pin pair_pipe/g_lane\[2\].u_lane/a1_depth\[0\]$_DFF_P_/SI does not have access point

The flop had been moved by the legalisation, and the wires of untouched
nets beside it covered its pin. The stage now locks every unchanged cell
during legalisation, so that only new and resized cells move, and removes
the wires of every net on a cell within one site row and 2 um of a changed
cell as well. That version has not been run on the routed database yet.

6. Final database and sign-off
==============================

Since the ECO did not finish, the final stage (do-finish, do-gds) was run
on the routed and filled database as it came from the router, in a copy of
the work folder (r3n), and the whole sign-off ran on it at 2 jobs with
``--record``: see runs/signoff_r3n.rst.
