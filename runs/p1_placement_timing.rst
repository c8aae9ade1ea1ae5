=====================================================
Runs p1, p3, p4: placement timing at 952 ps
=====================================================

1. Runs
=======

Each run is ``make place`` from a clean build folder: synthesis, the
floorplan of flow/scripts (outline from the cell area at 50%, macros by data
flow, pins by prefix and edge, power grid), the scan swap, global placement
with the port flops held at their edges, chain stitching, repair and
detailed placement. Timing was read at SS with 5% OCV, 30 ps uncertainty,
ideal clocks and placement parasitics.

2. Run p1
=========

The first placement missed by 132 ps. Every path in the worst groups starts
at one register that fans out to many multiplier inputs in the pair
pipeline, through three levels of BUFx10 that take about 250 ps before the
arithmetic starts.

.. code-block:: text

   0.0    0.0   a2_mantissa_a[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   38.0  64.3   a2_mantissa_a[3]$_DFF_P_/QN
   19.5 102.6   place19123/Y (BUFx10_ASAP7_75t_L)
   21.1 155.7   place19122/Y (BUFx10_ASAP7_75t_L)
   45.7 300.5   place19117/Y (BUFx10_ASAP7_75t_L)
   ...
  1020.4        a3_column_high[42]$_DFF_P_/D
  -132.1        slack (VIOLATED)

The worst groups were, in ps:

==========  ====================================================================
Slack       Startpoint registers to endpoint registers
==========  ====================================================================
-132        u_axis/a2_mantissa_a to u_axis/a3_column_high
-123        u_axis/a2_mantissa_a to u_axis/a3_column_low
-84         u_axis/a1_mantissa_b to u_axis/a2_cross_factor
-77         u_axis/a2_cross_factor to u_lane/a3_cross_low
-61         u_axis/a2_dx_magnitude to u_lane/a3_cross_high
-61         u_from_w to u_lane/w_transmittance
==========  ====================================================================

A global route of p1's legalized placement (the flow's global_route with
the project's layer settings, no detailed routing) left no overflow.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2      651577     284767   43.70%      0
   M3      893807     318962   35.69%      0
   M4      686645     141752   20.64%      0
   Total   4193098    924615   22.05%      0
   [INFO GRT-0018] Total wirelength: 692670 um

Global routing was not repeated for p3 or p4.

The fix (commit c25f782) copies each of these registers next to its loads:
one mantissa register per column product, the cross factor and the
magnitude of DX registered inside each lane, and the forward selects
registered per lane. The front half's paths (intake, store, walker) all
had positive slack, and the link chase met with about 450 ps to spare in
an early placement, so design review item R8 holds.

3. Run p3
=========

With the copies in place, the pair pipeline's worst group is -10 ps and TNS
fell from -9,988 to -167 ps. The two worst groups were then the reset gates
of the port handshakes.

==========  ====================================================================
Slack       Startpoint to endpoint
==========  ====================================================================
-75.3       core_reset_sync/delay_2 to sp_ready (west)
-63.6       core_reset_sync/delay_2 to bl_valid (east)
-10.2       u_axis/a1_dy_magnitude to u_axis/a2_cross_factor
-8.2        u_lane/a3_cross_factor to u_lane/p1_cross_low
-5.8        u_axis/a2_row_mantissa to u_axis/a3_row_high
==========  ====================================================================

One synchronizer in the south drove the gates on the west, north and east
edges, 240 um apart. The fix (commit d422138) gives each edge its own copy
of the synchronizer, which the edge placement holds beside the port flops.

4. Run p4
=========

With the edge copies of the reset synchronizer (commit 92aea48) the port
gates met their budgets. The worst group moved back into the axis unit,
where p3 had read -5.8 ps.

==========  ====================================================================
Slack       Startpoint to endpoint
==========  ====================================================================
-67.1       u_axis/a2_row_mantissa to u_axis/a3_row_high
-38.2       u_axis/a2_dy_square to u_axis/a3_row_low
-6.8        u_axis/a3_row_low to u_axis/p1_row_term
-3.8        u_lane/a3_cross_factor to u_lane/p1_cross_high
==========  ====================================================================

The worst path starts at an SDFHx1 that drives 19.5 fF with a 245 ps slew,
and ends through an XOR2 that drives 12.9 fF to a distant flop. Placement
repair fixes slew and capacitance only, and no timing repair runs before the
clock tree, so the smallest scan flop is left on a long wire. This run is
6% of the period short of the placement target of -48 ps. Sizing that flop,
or timing repair at placement, is the next fix. The link chase (design
review item R8) has 413 ps of slack in this run.

.. code-block:: text

   bucket_store/g_buffer[1].g_link[1].link_ram/macro/addr_in[3]
                                  872.00  458.83  413.17 (MET)

5. Floorplan check
==================

The floorplan check on p3's global placement read as follows.

.. code-block:: text

   PASS outline         die 242.784 x 153.360 um at (0.000, 0.000), aspect 1.583
   PASS utilization     50.09% in 2_floorplan.odb (cells 12961.9 um2,
                        core 36317.0 um2, macros 10441.0 um2, target 50%)
   PASS macro_place     fixed, inside the core, clear of the 8.64 um south strip
   PASS pin_sides       556 ports, sp_ west, dp_ north, bl_ east, others south
   PASS sp_registers    131 registers within 10.0 um of the west edge
   PASS bl_registers    139 registers within 10.0 um of the east edge
   PASS scan_chains     15 on core_clk, 1 on cfg_clk, 13144 flops chained
   PASS routing_layers  signals M2 to M7, nothing above M7

The south strip is 8.64 um, the smallest multiple of 2.16 um at least 5% of
the 153.36 um height (7.67 um).
