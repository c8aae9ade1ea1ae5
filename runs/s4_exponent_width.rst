=====================================================
Runs s4, p8, c9 and s5: exponent terms at full width
=====================================================

1. Change
=========

The frozen RTL clamped the pixel distances at 2047/16 pixel and saturated
the column, row and cross terms at 65535 before it formed the exponent q.
The random case's first tiles failed on it: the long splat across the tile
sent no pair, the thin splat lit a pixel whose exponent is 2,307,530, and
the broad splat's clamped distances gave 2463 for a weight of 895. The
mended arithmetic of doc/plan.rst section 3.6 keeps every term at full
width (A and C below 2^43, B below 2^44) and clamps only q. The distances
keep 14 bits, which hold every pixel of the footprint box.

2. Generic products (s4, p8, c9)
================================

Run s4 is the synthesis of the mended RTL with its products written as
``*``, from the working tree before commit 429c458, in the main work
folder. Runs p8 and c9 are its placement and clock tree stages. The worst
slack of each endpoint group was read from 1_synth.odb with OpenSTA, the
functional SDC, the slow LVT views, ideal clocks and no wire load, and from
3_place.odb with placement parasitics.

=============================  =============  =============  ============
Endpoint group                 Frozen, synth  s4, synth      p8, placed
=============================  =============  =============  ============
u_axis a2_dx_square            +95.2          -38.2          -161.1
u_axis a2_dy_square            +161.0         -64.3          -106.1
u_axis a2_cross_factor         +89.5          -11.0          -19.5
u_axis a3_column_low           +108.4         -78.5          -30.3
u_axis a3_column_high          +87.2          -71.1          -77.9
u_axis p1_column_term          +110.4         -73.3          -72.7
lane p2_axis_sum               +158.9         -24.8          -49.3
=============================  =============  =============  ============

The worst path of a3_column_low at synthesis spends about 240 ps in the
partial products and 700 ps in the final adder of the mapped product, a
chain of some twenty AND-OR levels. The placement repair of p8 ended at
-157.8 ps with 133 failing endpoints:

.. code-block:: text

   final |  26 | 1020 | 267 | 18 | 592 | +0.3% | -157.799 | -51150.1 | -6559.3 | 133 | pair_pipe/u_axis/a2_dx_square\[108\]$_DFF_P_/D
   worst slack max -157.80

The tree stage of c9 reached +2.4 ps setup and +7.9 ps hold, with 6.36% of
the logic cells in SLVT. That margin is ten times smaller than the frozen
RTL's at the same stage (c8, +24.6 ps), so the flow was not taken further.

3. Carry-save products (s5)
===========================

rtl/vsu_multiply.sv forms each product from its partial-product rows,
reduces them three rows into two a level, and adds the last two rows in a
Kogge-Stone adder. A square uses folded rows, in which x_i x_j and x_j x_i
become one bit, so each column holds half the bits of a general product.
Run s5 is the synthesis of commit 429c458, read as in section 2.

=============================  =============  =============
Endpoint group                 Frozen, synth  s5, synth
=============================  =============  =============
u_axis a2_dx_square            +95.2          +200.2
u_axis a2_dy_square            +161.0         +228.7
u_axis a2_cross_factor         +89.5          +175.3
u_axis a3_column_low           +108.4         +175.3
u_axis a3_column_high          +87.2          +175.3
u_axis a3_row_high             +82.6          +175.3
u_axis p1_column_term          +110.4         +362.7
u_axis p1_row_term             +135.9         +346.9
lane p1_cross_high             +79.7          +196.2
lane p1_cross_low              +76.7          +100.8
lane p2_axis_sum               +158.9         +91.0
lane p2_cross_addend           +132.9         +204.3
lane e1_table_value            +197.8         +221.8
=============================  =============  =============

The lane's sum A + C is the one group below the frozen RTL's figure, since
its operands are 43 bits wide in place of 16. Its worst slack stays above
the frozen RTL's worst group (+76.7 ps), which closed at +13.7 ps after
routing.

The table below gives the sizes at synthesis, read from 1_synth.odb, with
the 13 macros in the cell counts and out of the area.

=======  ========  ==========
Run      Cells     Area (um2)
=======  ========  ==========
Frozen   80,510    10,418
s4       90,977    11,707
s5       93,141    12,020
=======  ========  ==========

4. Outline
==========

The outline is sized at 50% starting utilization from the netlist. The
cells after the scan swap grew from 10,876 um2 (frozen RTL) to 12,163 um2
(p8) and 12,423 um2 (run r14, on s5's netlist). The floorplan of p8 came out
at 239.328 x 149.040 um and that of r14 at 239.328 x 151.200 um (36,186 um2),
against 228.528 x 144.720 um (33,073 um2) for the frozen netlist and the
locked limit of 33,250 um2. Keeping the earlier outline would have started
r14's placement at 57.1% and revision B's at 62.7%. The outline follows the
50% rule, and the die-area limit stands as pending in signoff/pending.

5. Not checked
==============

The synthesis slacks carry no wires, so they rank the stages and do not
predict sign-off. p8 and c9 were made from a working tree, not from a
commit. The frozen RTL's synthesis figures come from a synthesis of commit
23693a3 in a work folder of its own.
