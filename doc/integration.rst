=====================================================
Ovar-VSU visibility sorter: integration notes
=====================================================

1. Block
========

The sorter is one flat ASAP7 partition, instantiated once in each of the four
render slices. Its top module is ``vsu``. Revision A and revision B have the
same ports and the same function. Revision B is 8.64 um shorter at the south
edge, with every north, west and east pin at revision A's coordinates.

2. Clocks and resets
====================

The partition takes two clocks, which the top must treat as asynchronous to
each other.

=============  ==========  ===================================================
Clock          Period      Source at the top
=============  ==========  ===================================================
core_clk       952 ps      Render slice clock, shared with the binner, the
                           depth source and the blender
cfg_clk        5.0 ns      Register bus clock
=============  ==========  ===================================================

``core_rst_n`` must reset the whole ``core_clk`` domain of the slice
together, because the sorter restarts at a tile boundary and the binner, the
depth source and the blender must do the same (doc/interface.rst, section 5).
Both resets may assert at any time. The partition synchronizes their release.

3. Port timing
==============

Port budgets count from the mean arrival of the clock at the port registers,
so the top's clock tree must deliver ``core_clk`` to the partition pin with
the latency that the partition's timing model states. The budgets below are
the partition's share of one period.

=========  ============  =============================================
Prefix     Budget        Outside the partition
=========  ============  =============================================
``sp_``    620 ps        Binner flops and the route across the L1
``dp_``    430 ps        Depth source flops
``bl_``    475 ps        Blender input flops
``cfg_``   2.0 ns        Register bus, on ``cfg_clk``
=========  ============  =============================================

With ``LANES`` = 4 the sorter issues at most one pair every other cycle, so
the east port carries at most one beat every two cycles in sustained work.
The blender may still hold ``bl_ready`` low at any time.

4. Power
========

The supply pins are M7 straps. M8 and M9 over the partition belong to the
top's grid, which must connect down to the M7 straps. The static drop limit
of 2% per rail is the partition's own share. The top's share of drop adds to
it, so the top must budget its grid for the remainder of its total.

5. Test
=======

Full scan has 16 chains, 15 on ``core_clk`` and one on ``cfg_clk``. In shift
mode both clocks run at 10 ns with ``scan_en`` high. ``scan_mode`` high
bypasses the reset synchronizers, so both resets are controlled from the
ports during test.
