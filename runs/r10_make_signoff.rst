=====================================================
Run r10: the last hold and slew misses, and make signoff-reva
=====================================================

1. Causes read on run r9c
=========================

Run r9c's sign-off left two items open (runs/r9_make_signoff.rst): hold
-0.02 ps at FF on one endpoint, and slew over the 320 ps limit on two pins
of one net. Both were read on r9c's final database, with the extraction read
once for each corner (flow/scripts/spef_corners.tcl).

1.1 Hold: no slower flavour loaded
----------------------------------

The path runs from walker/entry_record[4][113] through three logic cells to
pair_pipe/slot_id[1]. All three were LVT, and the flow loaded RVT views only
for the INVBUF and SEQ families, so the finish step had no slower flavour to
give them:

.. code-block:: text

   ^ walker/entry_record[4][113]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   34.90  255.30
   v walker/_11827_/Y (OAI22x1_ASAP7_75t_L)                            5.33  260.82
   v walker/_11828_/Y (OR3x1_ASAP7_75t_L)                             15.10  275.97
   v pair_pipe/_1580_/Y (AO21x1_ASAP7_75t_L)                          11.64  287.67
                                                                 287.73   data required time
                                                                  -0.02   slack (VIOLATED)

The flow now loads the RVT views of the AO, OA and SIMPLE families at both
corners (flow/config.mk, RVT_SLOW_LIBS and RVT_FAST_LIBS). Every RVT cell
stays dont-use in synthesis, placement, the tree and the ECO stage; only the
finish step's hold swaps, which go one flavour slower by name, reach them.
That step was run again on r9b's ECO database (the one r9c's step had run
on), at commit 5cd0d91's settings:

.. code-block:: text

   vt_hold setup round 1: 14 endpoints below 3.0 ps of setup, worst -24.7 ps
   vt_hold setup round 1: 23 cells to SLVT
   vt_hold round 1: 34 endpoints below 3.0 ps of hold, worst -4.7 ps
   vt_hold round 1: 54 cells one flavour slower
   vt_hold round 2: 1 endpoints below 3.0 ps of hold, worst 2.3 ps
   worst slack min 2.25
   bucket_store/place8961/A              320.00  370.38  -50.38 (VIOLATED)
   bucket_store/_13649_/B                320.00  360.21  -40.21 (VIOLATED)

Hold read +2.25 ps at FF where r9c's step had stopped at -0.02 ps. The two
slew pins were unchanged.

1.2 Slew: a wire made slow by the ECO route
-------------------------------------------

The net is bucket_store/net8962. Its driver (place8962, BUFx5 SLVT at
(101, 107) um) drives seven loads, and the two far ones lie 40 and 73 um
east of it. After the ECO stage's full route the net had 41.4 fF of wire,
and the driver's own pin read 87.6 ps of slew while the far pins read
370.4 and 360.2 ps. The same pins read 204.1 and 193.5 ps on the route
stage's wires. The full route, on guides of its own, had made this wire
almost twice as slow. The wire sets the slew at the far pins, so a faster
driver, which the finish step had already given it, does not mend it.

Three ways to add a repeater after the full route were tried on r9b's ECO
database, each in a session of its own:

.. table:: Settling rounds tried on r9b's ECO database

   ====  ===================================  ======================================================
   Run   Round                                Result
   ====  ===================================  ======================================================
   r9e   repair_design on the routed          8 buffers in 13 nets, none on net8962; the wires of 18
         extraction, changed nets routed      nets removed; router markers 873 after the first pass
         alone against the kept wiring        and 686 after the second, then DRT-1231 at two flops
                                              that the round had not touched
   r9f   a repeater before the far pins of    3 repeaters, the wires of 6 nets removed; 779 and 676
         each net over the limit, changed     markers, then DRT-1231 at the same two flops
         nets routed alone
   r9g   the same repeaters, every signal     23,674 markers after the first pass (r9b's full route:
         wire routed again on the kept        23,747); stopped there, see section 1.3
         guides
   ====  ===================================  ======================================================

The two flops at which the router found no access point
(depth_in/g_far_buffer[0].g_far_word[23].far_q[10] at SI and
pair_pipe/g_lane[0].u_lane/u_stored_transmittance[4] at D) are the same as in
run r8's trial. The hundreds of markers stand from the first pass, with 6 as
with 18 changed nets, so they do not come from the new wires. Their cause
was not found.

1.3 Repeaters and a full route on the kept guides
-------------------------------------------------

The database keeps the global router's guides. After the repeaters are
placed, an incremental global route gives their nets guides of their own,
and every signal wire is removed and routed again on the guides that the
ECO stage's full route had used.

Run r9g was stopped after the router's first pass, so that run r10 could
take the machine: two detailed routes at once need more than its 47 GB. Its
first pass left 23,674 markers, against 23,747 in r9b's full route, which
is what a route on nearly the same guides should show. The round was put
into the ECO stage untried to its end (commit 710a9fa), and run r10 is its
first whole use. If its route does not end clean, the stage keeps the
database from before the round, and sign-off judges that.

2. Run r10: make signoff-reva from a clean checkout
===================================================

Run r10 is ``make signoff-reva`` in a fresh clone at commit 710a9fa, with an
empty work folder, in one call. Synthesis, placement and the tree gave
r9's figures exactly (4_cts.odb is byte for byte r9's), and the route stage
ended with 0 violations in 44 minutes. The ECO stage made r9b's repairs and
r9b's full route again, to the same figures:

.. code-block:: text

   [INFO RSZ-0038] Inserted 49 buffers in 50 nets.
   [INFO RSZ-0032] Inserted 182 hold buffers.
   eco full: routing ended with 0 violations
   eco after repair: worst setup -24.7 ps, setup TNS -289.0 ps, worst hold -4.7 ps
   eco settle: 3 nets with input pins over the slew limit
   [ERROR EST-0104] inconsistent parasitics state

The settling round stopped at its first resizer command. In the ECO session
the routed extraction had been read over placement estimates, and the
resizer refuses to edit a net in that state. The same round had run past
that point in runs r9f and r9g, each in a session of its own that read only
the extraction. The round is now flow/scripts/eco_settle.tcl, which the ECO
stage runs as a session of its own on the database that it has written. The
stage's digest covers the new script. Run r10 wrote no stamp for the ECO
stage, so ``make`` will run it again.

.. table:: Stages of run r10

   =================  ==========  ==========================================
   Stage              Elapsed     Result
   =================  ==========  ==========================================
   Synthesis          3 min       r9's netlist
   Placement          7 min       setup +1.1 ps at SS, ideal clocks
   Clock tree         6 min       setup +24.6 ps, hold +5.6 ps, 4,273 hold
                                  buffers
   Global route       5 min       no overflow
   Detailed route     44 min      0 violations
   ECO stage          56 min      0 violations after the full route; the
                                  settling round stopped (EST-0104)
   =================  ==========  ==========================================

3. Run r10b: the settling round in a session of its own
=======================================================

Run r10b continues r10 in its work folder. flow/scripts/eco_settle.tcl of
commit 615a011 ran on the database that r10's ECO stage had written after
its full route, with that stage's extraction. It then ran ORFS's finish
step and GDS, the own scripts and the whole sign-off run, each as
``make signoff-reva`` runs them. The other scripts are those of commit
710a9fa, and the ECO stage's stamp stayed unwritten.

.. code-block:: text

   eco settle: 3 nets with input pins over the slew limit
   eco settle: eco_repeater_0 on bucket_store/net8962 before bucket_store/place8961/A bucket_store/_13649_/B at (157.5, 92.1)
   eco settle: eco_repeater_1 on head_single\[42\] before walker/_21972_/A2 at (167.2, 92.3)
   eco settle: eco_repeater_2 on bucket_store/net8981 before bucket_store/place8980/A bucket_store/_13340_/B at (190.6, 92.6)
   eco settle: 3 repeaters, the wires of all 87940 routed nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 23674.
   [INFO DRT-0199]   Number of violations = 0.
   eco settle: routing ended with 0 violations
   eco after settling: worst setup 11.7 ps, setup TNS 0.0 ps, worst hold -5.5 ps

The route on the kept guides took 41 minutes and 7 passes. No pin missed
slew or capacitance afterwards, and setup came out 36 ps better than after
the first full route. The finish step then found no setup endpoint under
its 3 ps margin and took hold from -5.5 ps to +1.4 ps with 61 cells one
flavour slower, all of them now RVT:

.. code-block:: text

   vt_hold setup round 1: 0 endpoints below 3.0 ps of setup, worst 0.0 ps
   vt_hold round 1: 37 endpoints below 3.0 ps of hold, worst -5.5 ps
   vt_hold round 1: 61 cells one flavour slower
   vt_hold round 2: 1 endpoints below 3.0 ps of hold, worst 1.4 ps
   worst slack min 1.37

.. table:: Figures before and after the settling round and the RVT views

   ==========================  ===============  ===============
   Figure                      r9c              r10b
   ==========================  ===============  ===============
   Setup after the ECO stage   -24.7 ps         +11.7 ps
   Hold after the finish step  -0.02 ps         +1.37 ps
   Slew misses                 2 pins, 370.4    none
   Cells (taps and fill out)   87,298           87,301
   SLVT share                  2.25%            2.23%
   RVT cells                   0                61
   Final utilization           n/a              56.33%
   ==========================  ===============  ===============

The r10b figures in this table are the flow's and the own scripts' on
r10b's final database. Every own script passed and failed on its bad input
(scan shift through all 16 chains, four-state reset run, SLVT share,
utilization, floorplan, reset fan-out).

4. Sign-off of run r10b
=======================

The whole sign-off run on r10b's final database (``make signoff-run``, with
``--record``) ended SIGNOFF PASS with 28 checks passed, and runs/signoff.csv
holds its figures. A first run was stopped after 14 minutes, since the work
folder's copy of signoff/pending still held r9c's two rows, which fail once
nothing fails under them. The list was emptied and the run started again.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 488 s
   PASS  slack        42 of 42 items passed, 489 s
   PASS  clocks       16 of 16 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1464 s
   figures: ... setup_slack_ns=0.012587 hold_slack_ns=0.001372 ...
   SIGNOFF PASS vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Three worst paths at sign-off, func mode

   ======  ==============  ====================================================================
   Check   Slack (ps)      Path
   ======  ==============  ====================================================================
   setup   +12.6 (SS)      g_lane[3] a3_dx_magnitude[2] to p1_cross_low[19]
   setup   +13.5 (SS)      g_lane[1] a3_cross_factor[0] to p1_cross_low[19]
   setup   +13.6 (SS)      u_axis a1_mantissa_b[16] to a2_cross_factor[42]
   hold    +1.4 (FF)       walker/entry_record[4][113] to pair_pipe/slot_id[1]
   hold    +3.2 (FF)       u_axis a2_dx_magnitude[12] to g_lane[1] a3_dx_magnitude[12]
   hold    +3.4 (FF)       bucket_store/threshold_q[0][20] to pair_pipe/slot_subtile[11]
   ======  ==============  ====================================================================

Other figures of the run: IR drop 1.30%, power 104.9 mW, port skew
42.5 ps against 47.6 ps, clock skew 98.5 ps, 513,192 um of wire. The layout
picture (runs/img/vsu_6_final.png) is of r10b's final database, and the
clock-tree picture (runs/img/vsu_6_final_clock.png) drew the same image as
r9c's.

Run r10b is not one call of ``make signoff`` at one commit: its ECO stage
was r10's, at 710a9fa, with the settling round of 615a011 run by hand on its
output. A clean ``make signoff`` at a commit that holds eco_settle.tcl has
not run. The whole flow now takes about 3 h 40 min for revision A alone,
since the ECO stage routes the design twice (47 and 41 minutes here), and
both revisions in one call would not fit 5 hours. The settling route on the
kept guides gave setup 36 ps better than the ECO stage's route on new
guides, so routing the ECO stage itself on kept guides is the next change
to judge.
