=====================================================
Runs p7, c5, c6: placement and clock tree at LANES = 4
=====================================================

1. Placement
============

Run p7 is ``make route`` in a new work folder on commit f839ff6 (LANES = 4,
control gate enable from flops), at 8 threads. The outline script sized the
die from the scan netlist, and the macro and pin scripts placed the same
arrangement in the smaller core. The placed design is shown in
runs/img/vsu_3_place.png.

.. code-block:: text

   Outline: cells 10877.8 um2 after scan swap, macros 10441.0 um2
   Outline: die 228.528 x 144.720 um (aspect 1.579), core 225.936 x 142.560 um, utilization 49.97%

The table below gives the placed figures beside those of LANES = 8 (run p6,
whose die is that of run p4). Timing is at SS with 5% OCV and
30 ps uncertainty, ideal clocks and placement parasitics, read from
3_place.odb with the flow's SDC. Utilization is from checks/utilization.tcl
and the cell count from checks/vt_share.tcl (macros counted, taps left out).

================================  =====================  =====================
Figure                            p6 (LANES = 8)         p7 (LANES = 4)
================================  =====================  =====================
Die                               242.784 x 153.360 um   228.528 x 144.720 um
Utilization at the floorplan      50.1%                  50.03%
Utilization placed                52.3%                  52.39%
Cells placed                      96,221                 79,834
Setup WNS                         -8.9 ps                +0.9 ps
Setup TNS                         -12.3 ps               0
SLVT share                        0%                     0%
================================  =====================  =====================

The worst placed path is the axis's cross factor (``a2_cross_factor[42]``,
+0.9 ps), followed by the axis's column products and lane 0's transmittance
update.

2. Clock tree
=============

Run c5 was the first tree at LANES = 4 (commit 260c7dc, the same flow as
run c4). Its repair after the tree ended at -53.1 ps, hold +0.5 ps, with
seven endpoints failing:

.. code-block:: text

   pair_pipe/u_axis/a3_row_high[20]$_DFF_P_/D      -53.12 (VIOLATED)
   pair_pipe/u_gate_control/icg/ENA                 -49.14 (VIOLATED)
   pair_pipe/u_axis/a3_row_high[19]$_DFF_P_/D      -38.28 (VIOLATED)

Two causes were read from the paths:

* The axis path starts at ``a2_row_mantissa[19]``, an SDFHx1 driving
  16.5 fF with a 211 ps slew, 148 ps after its clock. The scan flops are
  dont-use in every stage, so only the placement repair, which frees their
  sizes, could upsize them. The launching clock also arrives 82 ps after the
  capturing one, because the a2 gate's subtree takes 186 ps against the a3
  gate's 142 ps.
* The control gate's enable came from the walker's issue decision (queue
  head, saturated flags, lowest subtile, credit), 660 ps after the clock,
  while the gate's own clock arrives about 255 ps before the flops it feeds.

Both were tried on c5's placement at 2 threads, building the tree again
and running cts_post.tcl to the end of its repair:

==========================================  ==============  ==============
Variant                                     Setup WNS (ps)  Setup TNS (ps)
==========================================  ==============  ==============
c5 as run                                   -51.6           -183.4
scan flop sizes free in the repair          -13.7           -21.2
the same, and gates moved to mean latency   -21.3           -29.7
==========================================  ==============  ==============

With the sizes free, the repair upsized 284 cells and the worst endpoint was
the control gate's enable (-13.7 ps). Moving each clock gate whose registers
lay over 20 ps from the mean latency to another tap of the ungated tree (28
gates) made the axis better and the lanes worse, so it was dropped. The
skew inside one gated subtree is as large as that between gates.

Commit f70503d frees the scan flops' sizes in the repair after the tree and
in the ECO stage. Commit f839ff6 opens the control gate from the walker's
queue head and marker state and the residual sequencer's busy flag, which
are flops and a superset of the issue. Run c6 is the tree stage of p7's
run with both:

================  =============  =============
Figure            c5             c6
================  =============  =============
Setup WNS         -53.1 ps       -3.6 ps
Hold WNS          +0.5 ps        +7.8 ps
Cells upsized     102            283
Hold buffers      8,189          8,428
================  =============  =============

The figures are the flow's, with placement parasitics, after the final
legalisation of the tree stage.
