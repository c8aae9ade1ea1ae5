=======================================================
Run r6: make signoff from a clean checkout, in one call
=======================================================

1. What was run
===============

Run r6 is ``make signoff`` in a fresh clone of commit 96522d2 with an empty
build folder, started once and left to its end. The flow ran at its own
thread counts (8, and 12 for routing and the ECO stage), and the sign-off
run took 4 jobs.

Every database up to routing is byte for byte that of runs c4 and r5, which
were built at the same thread counts in another work folder:

.. code-block:: text

   database            r6 (sha256, first 16)   c4 and r5
   1_synth.odb         c5a5ba39c2b9ad76        c5a5ba39c2b9ad76
   3_place.odb         65032e94c5354353        65032e94c5354353
   4_cts.odb           92c743caa3e0e24a        92c743caa3e0e24a
   5_1_grt.odb         f9a7af0d725bfdd8        f9a7af0d725bfdd8
   5_2_route.odb       4f0314b0a4b96948        4f0314b0a4b96948
   5_3_fillcell.odb    670e07f3dbf557b5        670e07f3dbf557b5

The stages took these times:

===================  ==========
Stage                Time (min)
===================  ==========
synthesis            4
floorplan            1
placement            8
clock tree           7
global routing       4
detailed routing     47
ECO                  92
final and GDS        6
sign-off run         31
own scripts          3
===================  ==========

The whole call took 202 minutes and ended without an error.

2. ECO stage
============

The stage read the same routed figures as r5 (setup -25.2 ps, hold -13.1
ps, 107 slew and capacitance misses, 25 unbuffered ports). It resized 97
cells for setup, inserted 915 hold buffers, and rerouted 5,463 nets at 1,791
changed or neighbouring cells. New and resized cells now had a site of
padding on each side while they were legalised (commit 2dcaf37). The router
still stopped at pins of kept flops without access:

.. code-block:: text

   [ERROR DRT-1231] Pin splat_in/f4_nearer\[26\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin walker/entry_record\[1\]\[89\]$_DFFE_PP_/D does not have access point
   eco: incremental routing ended with 611 violations
   eco: the wires of all 109697 routed nets removed; the design is routed again in full

The first pin is the one that stopped r4 and r5. In r5's databases before
and after its ECO stage, the cells within 3 um of that flop in its row and
the rows beside it are the same cells at the same places, and the same holds
for both flops in r6. A changed neighbour is therefore not the cause, and
the padding does not cure it. The cause was not found. The third attempt's 611
violations were mostly end-of-line keep-outs (198 on M2), shorts (56 on M2,
50 on M3) and spacing (74 on M3).

The stage then removed every signal wire and routed the design again in
full. That route went 27,551, 3,446, 2,501, 642 and then 611 violations to
its 64th pass, the same count and the same table as the incremental route:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     V5
   CutSpcTbl            0      0      0     14      0      1     24
   EOL                  0     36      9      0      3      0      0
   Metal Spacing        0     23     74      0      5      0      0
   Recheck              1     29     28      0      3      0      0
   Short                0     56     50      0      6      0      0
   eolKeepOut           0    198     38      0     13      0      0
   eco: full routing ended with 611 violations
   [WARNING FLW-0951] eco: the routed database keeps 611 router violations
   eco after repair: worst setup -24.0 ps, setup TNS -171.7 ps, worst hold 0.8 ps

In r5, without the padding, both routes had stalled at 773. The report
lists most markers two or three times. The 611 markers lie in clusters, most
of them on nets of the lanes, the walker, the depth input and the bucket
store (44 in one 10 um square of the depth input). Only 78
lie within 0.5 um of a cell that the stage added or resized (966 new, 92
resized), so the new cells' own pins are not the main cause. The markers
sit where the placement is dense. The table compares the 10 um squares of
the core (those with over 5 um2 of cells) with and without markers.
Density is the standard-cell area, without taps and fill, over the square's
area.

===================  =======  ============  ================
Squares              Count    Cell density  New cells' share
===================  =======  ============  ================
with markers         96       57%           0.6%
without markers      212      44%           0.5%
===================  =======  ============  ================

The two squares with most markers hold cells over 75% and 95% of their
area. The route stage had routed the same squares clean before the ECO
stage, so what else the stage changes there is still open. Everything here
was read from the router's report and from the databases before and after
the stage, and no fix was tried.

3. Sign-off
===========

.. code-block:: text

   signoff run signoff/vsu.toml -D flow=build/flow -j 4 --record --out build/signoff/vsu
   SIGNOFF OPEN vsu (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures went to runs/signoff.csv. The lock check had nothing to compare
in this clone, because the locked copy is not beside it. The table gives
each check's figures.

=============  =======  ==============================================================
Check          Verdict  Figures
=============  =======  ==============================================================
slack          open     setup -24.0 ps at SS, 19 of 27,672 endpoints, -171.7 ps in all;
                        +93.0 ps at TT; hold +1.0 ps at FF, +11.2 ps at SS (met)
clocks         pass     core_clk port registers 42.1 ps from the mean at SS (0 of
                        499 over 47.6 ps); clock slew 59.6 ps at TT (limit 60)
electrical     pass     0 slew pins over 320 ps (worst 311.5 ps at SS); 0
                        capacitance pins over; 0 ports without a buffer
ir             pass     VDD 1.76%, VSS 1.54% (limit 2%)
power          pass     113.0 mW on the sustained workload at TT
drc            pass     258 rules on 80 of 400 windows; GDS matches the database
lvs            pass     0 shorts, 0 of 109,944 nets open, 558 port labels
routing        pass     0 violations, 0 shorts, 0 opens, nothing above M7
mutants        pass     survivors 29, 90, 97, 104, 106, 108, the classes answered in b1
others         pass     placement, size, structure, design, equiv, crossings, grid,
                        bench, coverage, parasitics, corners, macros, rtl,
                        constrained, exceptions, sdc, gatesim, goals
=============  =======  ==============================================================

The five worst setup paths are the same two families as in r5:

.. code-block:: text

   -24.0  g_lane[7].u_lane/a3_cross_factor[1]  ->  g_lane[7].u_lane/p1_cross_low[19]
   -23.8  u_axis/a2_dy_square[15]              ->  u_axis/a3_row_high[20]
   -21.1  u_axis/a2_row_mantissa[34]           ->  u_axis/a3_row_high[41]
   -15.4  u_axis/a2_row_mantissa[34]           ->  u_axis/a3_row_high[39]
   -14.6  g_lane[7].u_lane/a3_cross_factor[1]  ->  g_lane[7].u_lane/p1_cross_low[20]

Sign-off's routing and DRC checks found nothing where the router kept 611
violations of its own. The DRC deck ran on 80 of the 400 windows only, so a
second draw of windows (``--seed 2``) was run on the same database
(section 5).

4. Own scripts
==============

All passed, and each bad input failed as it must:

============================  ===============================================
Script                        Result on r6's final database
============================  ===============================================
scan shift                    16 chains (15 of 868 or 869 flops on core_clk,
                              one of 126 on cfg_clk) shift through, PASS
four-state reset              no control output unknown after reset, PASS
SLVT share                    0% of 109,212 cells, PASS
utilization                   50.06% at the start, 57.21% final, PASS
floorplan and scan targets    PASS
reset fan-out                 PASS
============================  ===============================================

5. DRC on a second draw of windows
==================================

A second draw of the deck's windows was run on r6's final database after
the call ended:

.. code-block:: text

   signoff run signoff/vsu.toml -D flow=build/flow -j 4 --only drc --seed 2 --out build/signoff/r6_drc_seed2
   PASS  drc          3 of 3 items passed, 753 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others

So up to 160 of the 400 windows have passed the deck (the two draws may
overlap). Whether these windows hold
any of the router's 611 markers was not read. One marker, a short on M2
between ``depth_in/_0351_`` and ``depth_in/_1795_`` at (203.71, 138.42) um,
was looked up in the final database. The second net has an M2 wire there,
and the first an M3 wire that ends above it; whether the via at that end
touches the other net was not settled.

6. Open items
=============

Setup misses by 24.0 ps at 19 endpoints, and stays in signoff/pending. The
ECO stage's route keeps 611 router violations that sign-off's routing, LVS
and DRC checks do not report. The stage warns (FLW-0951) and the flow goes
on, so a routed database that its own router calls dirty reaches sign-off.
The padding of commit 2dcaf37 did not remove DRT-1231, and its stated reason
(kept flops beside changed cells) does not hold for the pins seen in r6.
The comment in flow/scripts/eco.tcl was corrected after this run.
