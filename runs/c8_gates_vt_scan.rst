=====================================================
Runs c7 and c8: clock gates, Vt plan and scan order
=====================================================

1. Cause
========

In runs r6 and r7 the setup misses after routing sat on 20-cell products
(the axis's a2 to a3 row term and the lanes' a3 to p1 cross term). Their
launching gated clock arrived 26 to 59 ps after the capturing one, after
pessimism removal (runs/g1_grt_repair.rst). Every clock gate was
ICGx1_ASAP7_75t_R, the tree was LVT, and no cell was SLVT. The tree stage
of r7 also inserted 8,428 hold buffers with no account of their causes.

2. Changes
==========

The following changes were made at the clock tree stage and in the ECO
stage (commit 581cd0a):

* SLVT libraries are loaded beside LVT and are dont-use everywhere except
  where flow/scripts/vt_plan.tcl frees them. Setup repair after the tree
  (to a margin of 25 ps, ``CTS_SETUP_MARGIN``) and in the ECO stage may swap
  combinational cells to SLVT. Flops, latches, clock gates, ties and the
  sizes that the dont-use list bars in every flavour stay off SLVT. Hold
  repair never uses SLVT.
* Every clock gate is swapped from ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_SL
  before the tree is built (flow/scripts/cts_pre.tcl).
* The tree's BUFx4, BUFx8 and BUFx12 are swapped in place to SLVT after the
  tree is built (flow/scripts/cts_post.tcl). The flavours share footprint
  and pins, so no cell moves.
* flow/scripts/hold_causes.tcl counts the hold buffers of each repair by
  the pin that they serve.

Run c7 is the clock tree stage with these changes. Its repair inserted
6,647 hold buffers. The 6,174 of them that carry the repair's hold names
were counted again on c7's database with the classification of commit
45b0787:

.. code-block:: text

   hold_causes test: 6174 buffers; macro 0, scan_across 4171, scan_within 468, input_port 1500, functional 35

Hops of a scan chain between gated subtrees took two thirds of them. The
chains were stitched by column and by y alone, so flops of different gates
alternated along each chain. flow/scripts/scan_stitch.tcl now walks each
column in bins of 10 um (``SCAN_ORDER_BIN``) and keeps the flops of one gate
together inside a bin (commit 45b0787). On c7's global placement this cut
the hops between gates as the table below shows. Run c8 is the flow from
global placement to the tree with that order.

==========  ========  ==================  ==============
Bin         Hops      Hops between gates  Scan wire (um)
==========  ========  ==================  ==============
none        12,019    3,610               31,618
5 um        12,019    1,430               32,454
10 um       12,019    1,068               34,654
20 um       12,019    836                 36,846
==========  ========  ==================  ==============

3. Results
==========

Both runs start from the same synthesis and floorplan at 8 threads. The
table gives the flow's figures at SS with placement parasitics. Hold is the
worst over both corners. Cells are those of checks/vt_share.tcl, without
taps.

===========================  ===========  ===========  ===========
Figure                       c6 (r7)      c7           c8
===========================  ===========  ===========  ===========
Placed setup WNS (ps)        +0.9         +3.3         +1.1
Tree setup WNS (ps)          -3.6         +24.9        +24.6
Tree hold WNS (ps)           +7.8         +7.7         +5.6
Hold buffers at the tree     8,428        6,647        4,256
SLVT share after the tree    0%           2.36%        2.25%
Cells after the tree         n/a          n/a          86,499
===========================  ===========  ===========  ===========

The setup repair of c8 swapped 208 cells to SLVT and upsized 351. With the
1,614 tree buffers and 128 gates, 1,942 of 86,499 cells are SLVT. The hold
buffers of c8 by cause:

.. code-block:: text

   hold_causes clock tree stage: 4256 buffers; macro 79, scan_across 1138, scan_within 795, input_port 1912, functional 332

The input ports take the largest share now. Their budgets allow 0 ps of
input delay at hold, so every input path must cover the capturing
register's clock offset from the mean latency, its hold time, the 10 ps of
uncertainty and the 8 ps margin. A chain order or a leaf assignment does not
avoid those buffers, and they stay.

``make gate-latency`` (flow/scripts/gate_latency.tcl) on c8's tree gives
the clock latency by gate. The mean over all registers is 430.6 ps at SS.
The axis gates show where the a2 to a3 skew comes from:

.. code-block:: text

   Gate                                              Flops  Gate in Gate out      Min     Mean      Max
   pair_pipe/u_axis/u_gate_r1/icg                      115    284.6    301.6    404.5    420.4    431.3
   pair_pipe/u_axis/u_gate_a2/icg                      373    256.6    274.6    405.5    419.3    432.8
   pair_pipe/u_axis/u_gate_p1/icg                      104    288.5    304.9    399.6    408.5    414.1
   pair_pipe/u_axis/u_gate_a1/icg                      162    254.6    271.7    387.2    395.8    404.9
   pair_pipe/u_axis/u_gate_a3/icg                      302    241.5    257.6    385.3    394.5    404.2

The a3 registers are clocked 25 ps before the a2 registers on average, 15 ps
of it above the gates and 10 ps below them. Global routing of c8 had no
overflow (661,580 um of wire against r7's 677,590).
