=====================================================
Runs r11, r11t and rb2: one route in the ECO stage
=====================================================

1. Run r11: make signoff-reva from a clean checkout
===================================================

Run r11 is ``make signoff-reva`` in a fresh clone at commit 167ddc0, with
an empty work folder, in one call, started at 09:44 UTC. Every stage gave
r10's and r10b's figures: the route stage's first pass had 23,618
violations as in r10, and the ECO stage's full route and settling round
ended as r10b's did:

.. code-block:: text

   eco settle: 3 repeaters, the wires of all 87940 routed nets removed, guides kept
   eco settle: routing ended with 0 violations
   eco after settling: worst setup 11.7 ps, setup TNS 0.0 ps, worst hold -5.5 ps
   bash: line 1: 12191 Killed    /opt/orfs/tools/install/OpenROAD/bin/openroad -exit -no_init -threads 12 -no_splash /work/vsu_r11/flow/scripts/eco.tcl
   make: *** [mk/flow.mk:97: eco] Error 2

The kernel's log names the cause:

.. code-block:: text

   Out of memory: Killed process 12191 (openroad.bin) total-vm:27155192kB, anon-rss:26449704kB

The ECO session ran the settling round as a child session and waited for
it while it still held its own router's memory, 26 GB, and the child's
route needs about 29 GB of the machine's 47 GB. In r10b the round had run
by hand, after the ECO session had ended, so this did not show. r11 has no
verdict and wrote no stamp for the ECO stage. The round is now a stage of
its own (``settle``, commit 6356c32), so the ECO session has ended before
the round starts.

2. Trial r11t: the ECO stage's route on the kept guides
=======================================================

Until commit 20a3f56 the ECO stage routed every signal wire again on a
fresh global route, and the settling round then routed them all a second
time on that route's guides. Two detailed routes (47 and 41 minutes in
r10 and r10b) made revision A alone take about 3 h 40 min. In r10b the
route on kept guides gave setup 36 ps better than the route on new guides,
and the far pins that the fresh route had left over the slew limit were
mended. The ECO stage now starts the global router in incremental mode on
the route stage's guides, makes its repairs, gives new guides only to the
nets that they change, and routes every signal wire again on those guides.

A probe of the repair half on r10's route database (run in a session of
its own, no detailed route) made r10's repairs exactly (49 slew buffers,
182 hold buffers) and the incremental global route rerouted 1,445 nets
with no overflow.

Trial r11t ran the ECO stage of commit 20a3f56 through ORFS's ``run``
target on r11's route-stage database (5_3_fillcell.odb, copied into a work
folder of its own), at the stage's 12 threads, then the finish step and GDS
at 8, then the whole sign-off run (``make signoff-run`` on that folder,
without ``--record``):

.. code-block:: text

   eco routed: worst setup 7.4 ps, setup TNS 0.0 ps, worst hold -39.8 ps
   eco: the wires of all 86456 routed nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 23860.
   [INFO DRT-0199]   Number of violations = 0.
   eco full: routing ended with 0 violations
   eco after repair: worst setup 10.9 ps, setup TNS 0.0 ps, worst hold -1.4 ps
   eco settle: 0 nets with input pins over the slew limit
   vt_hold round 1: 1 endpoints below 3.0 ps of hold, worst -1.4 ps
   vt_hold round 1: 4 cells one flavour slower
   worst slack min 3.59
   SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Figures of r10b and r11t

   ===============================  ===============  ===============
   Figure                           r10b             r11t
   ===============================  ===============  ===============
   Detailed routes in the ECO       2 (47 + 41 min)  1 (46 min, with
                                                     the repairs)
   Setup after the ECO stage        +11.7 ps         +10.9 ps
   Hold after the ECO stage         -5.5 ps          -1.4 ps
   RVT swaps in the finish step     61               4
   Setup at sign-off, SS            +12.6 ps         +12.8 ps
   Hold at sign-off, FF             +1.4 ps          +3.6 ps
   Port register skew               42.5 ps          42.3 ps
   Clock skew                       98.5 ps          105.9 ps
   IR drop                          1.30%            1.30%
   Power at the workload, TT        104.9 mW         104.9 mW
   Cells (checks/vt_share.tcl)      87,301           87,298
   Wire                             513,192 um       511,175 um
   ===============================  ===============  ===============

The three worst paths of sign-off's reports (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt of r11t's output):

.. code-block:: text

   setup, SS  +12.8 ps  pair_pipe/u_axis/a1_mantissa_b[16] -> pair_pipe/u_axis/a2_cross_factor[42]
   setup, SS  +13.7 ps  pair_pipe/g_lane[3].u_lane/a3_dx_magnitude[2] -> g_lane[3].u_lane/p1_cross_low[19]
   setup, SS  +15.5 ps  pair_pipe/g_lane[3].u_lane/a3_dx_magnitude[2] -> g_lane[3].u_lane/p1_cross_low[18]
   hold, FF   +3.6 ps   pair_pipe/u_axis/a3_opacity[7] -> walker/threshold_copy[0][9]
   hold, FF   +4.2 ps   pair_pipe/u_axis/a1_dx_negative[3] -> pair_pipe/u_axis/a2_dx_magnitude[41]
   hold, FF   +4.6 ps   dp_last -> depth_in/port_last

r11t is not the one call of ``make signoff`` that the project asks for: it
continues r11's route stage, and its ECO and finish steps ran by hand with
the stages' own commands. A second whole sign-off run on the same final
database, with ``--record``, at commit 0213697 (whose ECO scripts differ
from 20a3f56's only by the settling stage and one shared procedure, neither
of which ran in r11t) wrote runs/signoff.csv:

.. code-block:: text

   figures: bench_pair_rate_pct=97 synth_cells=80497 die_area_um2=33073 core_area_um2=32209 cell_area_um2=12263 wire_length_um=5.1118e+05 power_mw=104.94 period_ns=0.952 setup_slack_ns=0.012844 hold_slack_ns=0.003588 ...
   SIGNOFF PASS vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout picture runs/img/vsu_6_final.png is now r11t's final database. The
clock-tree picture made from r11t (``make clock-image``) came out byte for
byte the committed one of r10b, so runs/img/vsu_6_final_clock.png stands
for both.

3. Time of a run of both revisions
==================================

Measured in r10, r11 and r11t, at 12 threads for global and detailed
routing and 8 for the rest: synthesis to the tree about 16 minutes, global
route 9, detailed route 45, the ECO stage 46, the finish step 5, the whole
sign-off run 24 to 27. Detailed routing and sign-off need 28 to 34 GB each
and take one lock in turn. With one route in the ECO stage a revision holds
the lock for about 2 hours, so ``make signoff`` for both revisions would
take about 4 h 30 min if revision B's stages match revision A's. That has
not been run; revision B's ECO stage and sign-off have not run at all.

4. Revision B
=============

A probe of the ECO stage's repair half on run rb1's routed database (r8's
netlist) stopped at once:

.. code-block:: text

   [ERROR ODB-0440] Attempt to connect iterm port_buffer_0/Y to a null net

The frozen netlist holds revision A's port buffers, and the stage named
its own from 0. It now takes the first free name for port buffers and
repeaters (commit 4acda17). Run again, the probe took rb1 from setup
-249.1 ps, hold -91.9 ps and 756 slew and capacitance misses (routed
extraction) to setup +10.1 ps and hold +8.0 ps by placement estimates over
that extraction, with 104 slew buffers, 219 setup buffers, 2,116 hold
buffers and an incremental global route of 5,475 nets. No detailed route
followed, so these are not routed figures.

Run rb2 is revision B's flow in the main work folder from r10b's final
netlist: floorplan at 55.05% start utilization, setup +3.9 ps and hold
+5.7 ps after the tree (4,295 hold buffers), global route with no overflow
and 713,704 um of wire (661,240 um in r10), and the detailed route with 0
violations in 43 minutes at 28.3 GB. Its ECO stage has not run. The frozen
netlist is now r11t's (doc/plan.rst section 8.5), which differs from
r10b's, so revision B must be run again from it.

The hand-off targets were run for revision B on rb1's routed database as a
probe (the GDS in its place was revision A's): the view check passed on 9
items, with the abstract's SIZE 228.528 BY 136.08 and the pins moved by the
die's lower-left corner (0, 8.64).

5. The finish step's setup figure
=================================

After its Vt swaps the finish step prints ``worst slack max -1027.35``,
while sign-off read +12.6 ps on r10b. A session of its own on r10b's final
database (6_final.odb, 6_final.sdc, then the tree's constraints and
6_final.spef, as vt_hold.tcl reads them) read +11.72 ps. The figure is thus
made inside the finish session after the swaps, not in the database. Its
cause is not found.
