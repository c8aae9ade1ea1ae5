=====================================================
Run c4: port registers near the mean clock latency
=====================================================

1. The miss
===========

Sign-off's clocks check of run r4n failed on ``port_skew`` in func mode at
every corner: at SS the core_clk port registers spread 99.6 ps from the
mean register latency of 454.1 ps, against 47.6 ps (5% of the period), with
69 of 499 port registers over. A new report, ``make port-latency``
(flow/scripts/port_latency.tcl), reads a work folder's database with its
SPEF, takes the mean over all registers as the sign-off command's SDC
helper does, and lists each port register over the limit with the buffer
and clock gate above it. Its port registers are those that a data port
reaches through logic or that reach a data port, scan ports left out: 836
registers, more than sign-off's 499, so it lists the same outliers and a
few more. On r4n's final database and SPEF (work folder flow_g_r) it gave:

.. code-block:: text

   port_latency core_clk: 13028 registers, mean 454.1 ps; 836 port registers
   port_latency east_reset_sync/meta_n$_DFF_PN0_ +99.8 ps at (234.7, 67.8) buffer clkbuf_leaf_486_core_clk_regs gate -
   port_latency depth_in/port_data[96]$_DFF_P_ +60.1 ps at (209.8, 150.7) buffer clkbuf_leaf_484_core_clk_regs gate -
   port_latency pair_pipe/slot_valid[4]$_SDFF_PP0_ -49.9 ps at (214.5, 96.7) buffer clkbuf_leaf_17_pair_pipe\/clk_control gate pair_pipe/u_gate_control/icg
   port_latency core_clk: 79 port registers over 47.6 ps
   port_latency core_clk by buffer: clkbuf_leaf_486_core_clk_regs - 15
   port_latency core_clk by buffer: clkbuf_leaf_487_core_clk_regs - 8
   port_latency core_clk by buffer: clkbuf_leaf_471_core_clk_regs - 12
   port_latency core_clk by buffer: clkbuf_leaf_470_core_clk_regs - 14
   port_latency core_clk by buffer: clkbuf_leaf_469_core_clk_regs - 11

The outliers sit on a few leaf buffers. The east output queue and the east
reset synchronizer (23 registers, about +99 ps) hang on leaves 486 and 487
at the east edge. The tree above leaf 486 shows the cause:

.. code-block:: text

   clkbuf_leaf_486_core_clk_regs   BUFx12_ASAP7_75t_L  at (237.7, 67.2), fanout 15, arrival 586.8 ps
   wire14533                       BUFx24_ASAP7_75t_L  at (116.3, 42.7), fanout 5,  arrival 492.9 ps
   clkbuf_6_15__f_core_clk_regs    BUFx12_ASAP7_75t_L  at (94.5, 46.7),  fanout 2,  arrival 461.0 ps

The tree builder fed the leaf from a buffer 146 um to the west, and that
wire and the leaf took 94 ps. The north ``depth_in`` port registers (48
registers, +57 to +60 ps) sit on leaves 469 to 473 and 484 at the north
edge. Eight ``slot_valid`` registers under the control clock gate were
about 49 ps early.

2. The change
=============

After the tree, and before the repair, flow/scripts/cts_post.tcl now takes
each leaf buffer whose port registers lie more than
``PORT_CLOCK_TOLERANCE`` from the mean by placement estimates, and feeds it
from the buffered net of its own clock and clock gate whose arrival, plus
0.3 ps per um of new wire, brings those registers nearest the mean. The
cost adds 0.2 ps per um, so near taps win. Each tap takes one leaf at most,
so that the new loads do not slow its other sinks much, and no moving leaf
serves as a tap. ``PORT_CLOCK_TOLERANCE`` is 37 ps: the extracted offsets of
r4n ran up to 10 ps above the estimates at placement (north leaves +48 to
+50 ps by estimate, +57 to +60 ps extracted), and 47.6 less 10 leaves 37.

A first version added the leaf's own offset twice to its prediction, and
kept every leaf; its tree step ran to the end. A second version, at 30 ps
and with no limit on a tap's leaves, moved 55 leaves, seven of them onto one
gate's delay net, and was stopped during its repair. The third is the one
committed (commit a369fe8).

3. Result at the clock tree
===========================

Run c4 is the clock tree stage of a new work folder, flow_h, whose
synthesis and placement are byte for byte those of run r4 (the placed
databases have the same checksum). The tree step moved 20 leaves:

.. code-block:: text

   Clock tree: clkbuf_leaf_486_core_clk_regs (15 port registers at +102.2 ps) fed from pair_pipe/g_lane\[4\].u_lane/delaynet_5_core_clk, about -2.5 ps, 43.2 um away
   Clock tree: clkbuf_leaf_484_core_clk_regs (8 port registers at +50.0 ps) fed from clknet_leaf_35_core_clk, about +0.4 ps, 99.0 um away
   Clock tree: clkbuf_leaf_17_pair_pipe\/clk_control (6 port registers at -52.5 ps) fed from clknet_leaf_14_pair_pipe\/clk_control, about -1.0 ps, 15.8 um away

``make port-latency`` on the tree's database, with placement estimates:

.. code-block:: text

   port_latency core_clk: 13028 registers, mean 501.5 ps; 836 port registers
   port_latency core_clk: 0 port registers over 47.6 ps
   port_latency core_clk tree above regs/core_config_loaded$_SDFFE_PP0P_ (+36.3 ps):
   port_latency core_clk tree above pair_pipe/u_out/bl_weight[11]$_DFF_P_ (-38.1 ps):

After the tree's repair, worst setup was -23.9 ps and worst hold +5.9 ps
(r4's tree: -13.3 and +5.9 ps). The move earlier of the east output queue
costs setup on the paths into it.

4. Result after routing
=======================

``make FLOW_WORK=build/flow_h signoff`` then routed this tree: global
routing without overflow (736,167 um), and detailed routing to 0 violations
in 44 minutes at 12 threads. ``make port-latency`` on the router's database
with the ECO stage's extraction of it (``PORT_LATENCY_DB=5_3_fillcell.odb``):

.. code-block:: text

   port_latency core_clk: 13028 registers, mean 454.9 ps; 836 port registers
   port_latency core_clk: 0 port registers over 47.6 ps
   port_latency core_clk tree above depth_in/port_data[115]$_DFF_P_ (+42.6 ps):
   port_latency   clkbuf_leaf_466_core_clk_regs            BUFx12_ASAP7_75t_L     at (193.6, 148.8), fanout 15, arrival 527.7 ps
   port_latency core_clk tree above pair_pipe/u_out/bl_weight[19]$_DFF_P_ (-33.6 ps):

The worst port register is now 42.6 ps from the mean, within 47.6 ps, by
this report's own extraction. Its leaf, 466, read +36.8 ps by estimate at
the tree and was not moved (tolerance 37 ps), so the margin left is 5 ps.
Sign-off has not read this tree yet (section 5).

5. ECO stage on this tree (run r5)
==================================

The same ``make signoff`` went on to the ECO stage, now with the flow's
dont-use list (commit b6dfc70). The router's database read setup -25.2 ps,
hold -13.1 ps, 107 slew and capacitance misses and 25 unbuffered ports by
the stage's extraction. Without the delay cells, hold repair inserted 915
buffers (RSZ-0032), and the stage rerouted 5,651 nets at 1,929 changed or
neighbouring cells. The router then stopped twice in its third pass at pins
of kept flops without access (DRT-1231):

.. code-block:: text

   [ERROR DRT-1231] Pin pair_pipe/u_axis/a1_dx_magnitude\[27\]$_SDFF_PN1_/D does not have access point
   [ERROR DRT-1231] Pin splat_in/f4_nearer\[26\]$_DFF_P_/SE does not have access point

The second is the pin that stopped r4's second attempt. After each retry
restarted its passes, the third attempt stalled at 773 violations from its
fifth pass to its 64th (165 end-of-line keep-outs and 81 shorts on M2, 97
spacing faults against the rails on M3, no clock net among the worst), and
the stage removed every signal wire and routed the design again in full.
That route went 27,342, 3,796, 2,760, 788 and then 773 violations to its
64th pass, the same count as the incremental route, so the violations come
with the placed ECO cells rather than with the kept wiring:

.. code-block:: text

   eco: full routing ended with 773 violations
   eco after repair: worst setup -26.2 ps, setup TNS -191.2 ps, worst hold -0.2 ps
   [WARNING FLW-0951] eco: the routed database keeps 773 router violations

The stage took about 90 minutes. ``make`` then ran the final stage and
the whole sign-off run on this database. That run had not ended when this
record was written (drc and mutants were still running, and it ends with
the session); the checks that had ended read:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 446 s
           fail pending/*: nothing fails under the pending row vsu:electrical: remove the row
   OPEN  slack        41 of 42 items passed, 447 s
           fail setup/func/SS: -0.026157 ns (at least 0), pair_pipe/g_lane[7].u_lane/a3_cross_factor[1]$_DFF_P_/QN to pair_pipe/g_lane[7].u_lane/p1_cross_low[19]$_DFF_P_/D; 20 of 27672 endpoints miss, by 0.1912 ns in all
   PASS  routing      6 of 6 items passed, 987 s
   FAIL  clocks       16 of 17 items passed, 1121 s
           fail pending/*: nothing fails under the pending row vsu:clocks: remove the row

So on this tree the port registers lie within 47.6 ps of the mean at every
corner, and slew, capacitance and port buffers meet their limits: the
clocks and electrical rows of signoff/pending are removed. Sign-off's
routing check passed although the router kept 773 violations of its own.
Setup misses by 26.2 ps at 20 endpoints and stays in signoff/pending; hold
is met. The per-item figures of the clocks check are in the run's report,
which was not written before the session ended, so only the verdicts are
given here. Lock, size, placement, structure, design, crossings, grid, lvs,
equiv, parasitics, corners, coverage, bench, power, rtl, macros, ir,
constrained, exceptions, sdc and gatesim passed.

Each DRT-1231 retry costs a restart of the router's passes (about 20
minutes here). The pins were taken to lie beside cells that the ECO had
changed, and commit 2dcaf37 gives new and resized cells one site of padding
on each side while they are legalised. That was not checked here. Run r6
later read r5's databases before and after this stage: the flop
``f4_nearer[26]`` has the same neighbours at the same places in both, so
the premise does not hold for it (runs/r6_make_signoff.rst).
