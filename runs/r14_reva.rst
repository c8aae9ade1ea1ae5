=========================================================
Runs r14 and r15: revision A with the full-width exponent
=========================================================

1. Runs
=======

Run r14 is ``make signoff-reva`` in a clean clone at commit ad05dac, with an
empty work folder, on the 15-core machine. It is the first layout of the
full-width exponent of doc/plan.rst section 3.6 and of the carry-save
products of rtl/vsu_multiply.sv. It stopped in the ECO stage with a crash of
the timer (section 3). Run r15 is the same target in the same clone at
commit 67ab0ce, whose functional SDC times ``scan_en`` against ``core_clk``
only, again from synthesis.

2. Run r14 to detailed routing
==============================

The synthesized netlist of r14 is that of run s5 (93,141 cells with the 13
macros). The outline script gave a die of 239.328 x 151.200 um, 50.01% at
the floorplan, from 12,423 um2 of cells after the scan swap.

==================  ==============================================================
Stage               Figures
==================  ==============================================================
placement           worst setup +0.3 ps after the placement repair, at a lane's
                    A + C sum (``p2_axis_sum``)
clock tree          worst setup +24.6 ps, hold +8.0 ps, 2.26% SLVT of 94,628 logic
                    cells
global route        no overflow after 15 extra iterations, 805,881 um, 8.5 min
detailed route      0 violations, 628,078 um, 57 min, 33.6 GB
==================  ==============================================================

The setup figure after the tree equals that of the frozen RTL (run c8,
+24.6 ps).

3. The ECO stage's crash
========================

The ECO stage loads the routed database with the SDC that the global route
stage wrote, and reads the project's SDC again once the tree is built. Its
first timing update ended the session:

.. code-block:: text

   source /var/cache/vsu/r14/flow/scripts/wire_rc.tcl
   Signal 11 received
   3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)
   4# sta::ArrivalVisitor::seedArrivals(sta::Vertex*)

Commit ad05dac had given ``scan_en`` a second input delay in the
functional SDC, against ``cfg_clk`` and added to the one against
``core_clk``, so that the flow would repair hold to the ``cfg_clk`` scan
flops. After the tree both delays carry a reference pin, and the written
SDC holds all four as ``-add_delay``. On r14's filled database, in a
session of its own with the slow views, the cases below were run.

===================================================  ==================
Constraints read, in order                           Result
===================================================  ==================
5_1_grt.sdc alone                                    timed
project SDC twice, after the tree                    timed
project shift SDC once, after the tree               timed
5_1_grt.sdc, then the project SDC                    signal 11
5_1_grt.sdc, then the SDC before ad05dac             signal 11
5_1_grt.sdc, every input delay unset, project SDC    signal 11
===================================================  ==================

The crash needs the written pair of reference-pin delays on one port and a
later read of the project's SDC, which the ECO stage and the finish step's
Vt swaps both make. Commit 67ab0ce removes the ``cfg_clk`` delay from the
functional SDC, so the flow no longer repairs hold from ``scan_en`` to the
``cfg_clk`` scan flops. Sign-off's shift mode, which reads its SDC once,
still times ``scan_en`` against both clocks.

4. Run r15
==========

Run r15 started at 18:56 UTC from synthesis. Its stages to detailed routing
gave r14's figures (placement +0.3 ps, tree +24.6 ps and +8.0 ps, 0 router
violations after 55 min). The ECO stage then read the routed database
without a crash:

.. code-block:: text

   eco routed: worst setup -261.8 ps, setup TNS -10747.9 ps, worst hold -135.3 ps
   eco routed: 688 slew and capacitance misses
   eco routed: 25 signal ports without a buffer

The frozen RTL's revision A read +7.4 ps and -39.8 ps at the same point
(run r12). The worst path was read again in a session of its own, with the
slow views and the stage's extraction. It runs from
``walker/pick_onehot[8]`` to ``walker/head_buffer[2][13]``, and its launch
clock arrives 239 ps after its capture clock (605.3 ps against 366.4 ps).
Of that, 227 ps lie in the stage that drives the leaf buffer
``clkbuf_leaf_379_core_clk_regs``, whose input net carries 61.3 fF. The data
path also has a 272.6 ps stage behind a buffer that drives 48 fF at a slew
of 207 ps. The lines below are from that report (slow views, the stage's
extraction of the routed database).

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        8   61.3   21.5   29.5  377.0 ^ clkbuf_6_60__f_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       12    9.5   46.1  227.0  604.0 ^ clkbuf_leaf_379_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                   46.1    1.3  605.3 ^ walker/pick_onehot[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       15   48.0  207.0   52.5  764.6 ^ walker/place11015/Y (BUFx3_ASAP7_75t_L)
        1    1.8   43.1  272.6 1037.1 ^ walker/_20288_/Y (AO221x1_ASAP7_75t_L)
                         366.4 1318.4   clock network delay (propagated)
                               -261.8   slack (VIOLATED)

Both point to long routed wires, as in revision B's earlier runs,
and were not traced to the routes. The endpoint groups below 0 ps were the
walker's head buffer (78 endpoints, -261.8 ps), the bucket store's head
words (-150.5 ps) and smaller groups in the walker, the depth intake and the
lanes. The ECO stage's repairs were running when this record was written.

runs/img/vsu_r15_5_3_fillcell.png shows the routed and filled database of
r15 with cells coloured by unit: the walker in dark blue, the bucket store
in blue, the intake in olive, the depth intake in orange, the axis in brown,
the lanes in purple and the output queue in pink. It was drawn by ``make
layout-image IMAGE_STAGE=5_3_fillcell`` and renamed.

5. Not checked
==============

The crash was not traced inside the timer. No sign-off run of the present
RTL has been made, so neither the routed timing nor the shift mode's check
of ``scan_en`` has been judged by sign-off.
