==============================================================
Run g1: setup repair after global routing, on c4's clock tree
==============================================================

1. Purpose
==========

The setup misses that remain after routing (run r5: -26.2 ps at SS, 20
endpoints) are, in the five worst paths of sign-off's report, 11-bit by
11-bit products: the axis's a2 to a3 row term and the lanes' a3 to p1 cross
term. The ECO stage repairs setup by sizing only, so that it rewires no net,
and the clock tree stage's repair had stopped with RSZ-0062 at -23.9 ps (run
c4). Run g1
asks how much a repair with every move, on global routing parasitics and
before detailed routing, would gain.

2. What was run
===============

The work folder is a copy of flow_h (runs c4 and r5) through the clock tree.
Its databases up to global routing are byte for byte those of run r6.

First, ORFS's own repair after global routing (``SKIP_INCREMENTAL_REPAIR=0``
at the route stage) was run. It stopped in legalisation after its slew
repair, because a wire buffer could not be placed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  depth_in/wire23859
   [ERROR DPL-0036] Detailed placement failed.

A short script then ran setup and hold repair alone through ORFS's run
target, at 4 threads (the route stage runs at 12):

.. code-block:: tcl

   source $::env(SCRIPTS_DIR)/load.tcl
   load_design 4_cts.odb 4_cts.sdc
   set_dont_use $::env(DONT_USE_CELLS)
   set ::clock_tree_built 1
   read_sdc $::env(CTS_SDC_FILE)
   source $::env(FLOW_SCRIPTS)/scan_enable.tcl
   set_propagated_clock [all_clocks]
   source $::env(FASTROUTE_TCL)
   source $::env(FLOW_SCRIPTS)/grt_layers.tcl
   global_route -congestion_iterations 30
   estimate_parasitics -global_routing
   repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
   repair_timing -hold -hold_margin 8 -verbose
   global_route -start_incremental
   detailed_placement
   global_route -end_incremental
   estimate_parasitics -global_routing

3. Results
==========

The table gives the worst slack at SS on global routing parasitics after
each step. The database was not written, and nothing was routed.

==========================  ==============  =============  ==============
Step                        Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
==========================  ==============  =============  ==============
global route                -46.3           -3,021.6       -9.3
setup repair                -32.5           -220.7         -9.8
hold repair                 -32.5           -220.7         +8.0
legalised, rerouted         -34.7           -279.0         +7.1
==========================  ==============  =============  ==============

The setup repair sized 414 cells, inserted 973 buffers and cloned 25 gates
(+0.4% area), and stopped with RSZ-0062 on 36 endpoints. The worst paths
after legalisation are the same families:

.. code-block:: text

   pair_pipe/u_axis/a3_row_high[20]$_DFF_P_/D                 -34.73 (VIOLATED)
   pair_pipe/g_lane[7].u_lane/p1_cross_low[19]$_DFF_P_/D      -25.32 (VIOLATED)
   pair_pipe/g_lane[5].u_lane/p1_cross_low[19]$_DFF_P_/D      -23.05 (VIOLATED)
   pair_pipe/u_axis/a3_column_high[19]$_DFF_P_/D              -19.84 (VIOLATED)

4. Conclusion
=============

Global routing parasitics read the same design about 21 ps worse than the
routed extraction (-46.3 ps here, -25.2 ps in r5 before its ECO stage). A
full repair at this point gains 11.6 ps at the worst endpoint and most of
the total, but does not close setup, so the flow was not changed.

In r5's sign-off report the worst path (lane 7, ``a3_cross_factor[1]`` to
``p1_cross_low[19]``) is 20 cells deep. Its launching gated clock arrives 69
ps after the capturing one, of which 42 ps is removed as common-path
pessimism, and the remaining 26 ps of skew is the whole miss. The two gated
subtrees hang from different leaves below ``delaybuf_17_core_clk``, and the
launching one's last buffer drives 12.4 fF against 9.0 fF.

In r6's sign-off report, the axis path (``a2_dy_square[15]`` to
``a3_row_high[20]``, -23.8 ps) shows the same cause more strongly. The
launching flop's clock arrives at 493 ps and the capturing one's at 410 ps,
an 83 ps gap of which 24 ps is common-path pessimism. Both domains have
four buffer levels below their clock gates, taking 180 ps in a2 against 135
ps in a3, and the a2 gate's output is itself 37 ps later than the a3
gate's.

The clock tree stage was also run again in the same work folder with
``-balance_levels`` added to ORFS's own ``clock_tree_synthesis`` arguments
(through ``CTS_ARGS``, at 8 threads). Its database was byte for byte that of
the stage without the option (``4_1_cts`` sha1 81a55a22aead0c7d088f in
both), so that option does not change this tree.

The next steps, in order, are the skew between the gated subtrees of one
lane, then the product stages in the RTL, for which this run and r5 give the
reason that a change after freeze requires.
