=======================================================
Runs p6, c2, c3: output-queue gates and SRAM clock taps
=======================================================

1. Runs
=======

Runs p6 and c2 take the RTL of commit 856541e, whose output-queue entry
gates open on every push (runs/c1_clock_tree.rst gives the reason), through
synthesis, placement and the clock tree, then global routing. The clock
tree step already feeds each SRAM clock pin from its own BUFx4, driven from
the tree net whose latency comes nearest 60 ps ahead of the mean flop
latency (``SRAM_CLOCK_LEAD``). The runs were made in a separate work folder
at 6 threads, with the flow of this commit except for the comments of
flow/config.mk.

2. Results
==========

The table below compares the two clock-tree runs. Setup and hold are the
flow's figures after the repair that follows the tree.

=================================  ================  ================
Figure                             c1                c2
=================================  ================  ================
Placed WNS, ideal clocks (SS)      -3.0 ps (p5)      -8.9 ps (p6)
Setup endpoints after the tree     144               129
Setup WNS after repair             -84.3 ps          -13.3 ps
Hold endpoints after the tree      4,926             4,470
Hold buffers                       10,657            810
Hold WNS after repair              +6.1 ps           -101.6 ps
Utilization after the tree         58.2%             56.6%
=================================  ================  ================

The SRAM taps landed between 483 and 491 ps against a mean flop latency of
546.5 ps, and no register-file pin is among the hold misses any more:

.. code-block:: text

   Clock tree: core_clk flops at 546.5 ps on average, SRAM clocks aimed at 486.5 ps
   Clock tree: pair_pipe/u_trans_store/g_bank\[0\].u_regfile/u_macro/wclk from
               pair_pipe/g_lane\[0\].u_lane/delaynet_18_core_clk, about 483.4 ps, 21.1 um away

The worst setup paths left are the enables of the pair pipeline's control
gate (``u_gate_control``), 5 endpoints at up to -11.6 ps.

3. Hold repair stopped
======================

Hold repair gave up after 810 buffers with the worst slack unchanged:

.. code-block:: text

   final |  0 |  810 |  0 | +2.3% | -103.485 | -5585.659 | east_reset_sync/delay_2$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every remaining miss is a scan shift path into an ``SI`` pin, or a port
input into its edge flop. The worst runs from ``u_out/bl_weight[59]`` under
the output gate (clock at 434 ps) to the east reset synchronizer's second
delay flop on the ungated tree (640 ps), whose leaf carries 85 ps of wire
to the east edge. The repair had 850 ps of setup slack on that path to
spend and did not spend it. The chains are stitched by location without regard to clock latency, so a
chain steps between gated and ungated flops many times. Shift is judged at
the same skew in mode shift, so these misses are real.

A second repair pass with hold alone, run in a scratch session on the same
database, mended every one of them and left setup where it was:

.. code-block:: text

   [INFO RSZ-0046] Found 556 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1151 hold buffers.
   after: setup -1.334e-11 hold 8.002e-12

flow/scripts/cts_post.tcl now runs that pass after the joint one (commit
bf45782). With it the tree costs about 1,960 hold buffers in all, against
10,657 in run c1.

4. Run c3
=========

Run c3 is ``make cts`` with the flow of commit bf45782 on the placement of
p6, in the same work folder at 6 threads. The joint pass again stopped on
the scan shift paths, and the hold pass after it mended them:

.. code-block:: text

   [INFO RSZ-0046] Found 4470 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 810 hold buffers.
   [INFO RSZ-0046] Found 659 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 362 hold buffers.
   worst slack max -13.30
   worst slack min 5.86

Read again with propagated clocks at SS and FF, the worst setup slack is
-13.3 ps (TNS -38.2 ps), at the pair pipeline's control gate enables, and
the worst hold slack is +3.8 ps. The worst path starts at
``u_out/credit_ok`` on a late east-edge leaf (640 ps, 84 ps of it on the
leaf's wire) and runs through the walker's issue logic to the gate's enable.
The gate is clocked at 272 ps, and its setup is 80 ps behind a 110 ps enable
slew from a NAND2x2 driving 14.1 fF of wire:

.. code-block:: text

    640.3 ^ pair_pipe/u_out/credit_ok$_SDFF_PP0_/CLK
    937.6 ^ walker/_12774_/Y (AND5x2_ASAP7_75t_L)
   1117.0 ^ pair_pipe/_846_/Y (NAND2x2_ASAP7_75t_L)
   1135.6 ^ pair_pipe/u_gate_control/icg/ENA (ICGx1_ASAP7_75t_R)
   1223.6 ^ pair_pipe/u_gate_control/icg/CLK
    -80.3   library setup time
    -13.3   slack (VIOLATED)

The design holds 108,454 cells (14,744 um2, 56.98% utilization, no SLVT).

5. Routing
==========

Global routing of c2 was started and stopped in its pin access step, to
free the machine for run c3. Run c3 was then routed globally (run r2) with
no overflow and 22.55% usage, M2 the fullest at 47.59%. Its detailed
routing was started with ``DETAILED_ROUTE_END_ITERATION=1`` on the command
line, to reach a GDS for a first sign-off run; the first pass took 37
minutes at 8 threads and left 32,272 violations, again mostly on M2
(end-of-line keep-out 10,029, recheck 6,598, shorts 2,826). The router went
on into a second pass regardless of the setting, which would not have ended
in time, and the run was stopped there. No GDS exists.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32272.
   [INFO DRT-0267] cpu time = 04:39:56, elapsed time = 00:36:59, memory = 26781.00 (MB)
