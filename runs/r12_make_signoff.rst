=====================================================
Run r12: make signoff of both revisions
=====================================================

1. Run
======

Run r12 is ``make signoff`` in a fresh clone at commit 2c96623, with an
empty work folder, in one call on the 15-core machine. It started at
16:19 UTC and built both revisions side by side. Revision B started from
the committed frozen netlist (netlist/vsu_reva.v.gz) and waited for
revision A only at the pin table. The detailed route, ECO and settling
stages and the two sign-off runs took one lock in turn.

The stages ended at the times below (UTC, from the stamps of the work
folder).

==============  ==========  ==========
Stage           Revision A  Revision B
==============  ==========  ==========
synth           16:22       16:19
floorplan       16:23       16:28
gplace          16:27       16:33
place           16:29       16:35
cts             16:35       16:39
grt             16:40       16:49
route           17:21       18:15
eco             19:11       20:15
settle          20:17       21:12
final           20:23       21:18
sign-off run    21:41       22:12
==============  ==========  ==========

The detailed route took 41 minutes for revision A and 54 for revision B
(28.6 and 28.8 GB). The ECO stage's route took 47 and 55 minutes, and
revision B's settling round a third route of 50 minutes. The lock was
held without a gap from 16:40 to the end, so the run's length is the sum
of the heavy stages. The whole call took 5 h 54 min (16:19 to 22:12), against the 5 h that a release run is allowed.

2. Revision A
=============

Every stage gave r11t's figures. The route stage's first pass had 23,618
violations, as in r11, and the ECO stage ended as in r11t:

.. code-block:: text

   eco routed: worst setup 7.4 ps, setup TNS 0.0 ps, worst hold -39.8 ps
   eco full: routing ended with 0 violations
   eco after repair: worst setup 10.9 ps, setup TNS 0.0 ps, worst hold -1.4 ps
   eco settle: 0 nets with input pins over the slew limit
   vt_hold: 0 setup swaps, 4 hold swaps, 0 drivers one flavour faster for slew, 0 leaf buffers one flavour slower
   SIGNOFF PASS vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final database, 6_final.odb, has the same SHA-256 as r11t's
(19923fec...), and so has the final netlist. The netlist that
``make frozen-netlist`` writes from r12 equals the body of the committed
netlist/vsu_reva.v.gz line for line, so revision B's start is the netlist
of revision A's signed-off run. The committed pictures runs/img/vsu_6_final.png
and runs/img/vsu_6_final_clock.png, made from r11t, show this database.
The own scripts passed (scan shift through 16 chains, SLVT share 2.23%,
start utilization 50.02%, the floorplan check, the four-state run and the
reset fan-out check), and each one's bad input failed as it must.

The three worst paths of sign-off's reports (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt):

.. code-block:: text

   setup, SS  +12.8 ps  pair_pipe/u_axis/a1_mantissa_b[16] -> pair_pipe/u_axis/a2_cross_factor[42]
   setup, SS  +13.7 ps  g_lane[3].u_lane/a3_dx_magnitude[2] -> g_lane[3].u_lane/p1_cross_low[19]
   setup, SS  +15.5 ps  g_lane[3].u_lane/a3_dx_magnitude[2] -> g_lane[3].u_lane/p1_cross_low[18]
   hold, FF   +3.6 ps   pair_pipe/u_axis/a3_opacity[7] -> walker/threshold_copy[0][9]
   hold, FF   +4.2 ps   pair_pipe/u_axis/a1_dx_negative[3] -> pair_pipe/u_axis/a2_dx_magnitude[41]
   hold, FF   +4.6 ps   dp_last -> depth_in/port_last

3. Revision B
=============

Revision B started at 55.05% utilization. After the tree, setup was
+24.0 ps and hold +6.0 ps, with 3,974 hold buffers (1,895 on input ports,
1,198 on scan paths between gated subtrees). Global routing ended with no
overflow and 712,678 um of wire (661,240 um for revision A), and the
detailed route with 0 violations.

The routed extraction read setup -540.6 ps, with 763 slew and capacitance
misses. The ECO stage's repairs (102 slew buffers, 8 setup buffers, 105
hold buffers) and its route on the kept guides left setup at -167.0 ps.
The worst path in a session of its own on the stage's database, with its
extraction:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2   41.6  538.7  245.3  630.3 ^ bucket_store/g_head_buffer[0].g_head[12].word_q[10]/QN (SDFHx1_ASAP7_75t_L)
                  540.4   20.0  650.3 ^ bucket_store/_09309_/A (INVx2_ASAP7_75t_L)
        2   36.4  352.7  183.7  833.9 v bucket_store/_09309_/Y (INVx2_ASAP7_75t_L)
                                      -167.0   slack (VIOLATED)

The 55 failing endpoints lay in the bucket store, the walker and the
output queue. The route on the kept guides had left 55 nets whose far pins
broke the slew limit, up to 746 ps against 320 ps. The repairs ran before
that route, on placement estimates for the nets they changed, so they could
not see these wires. The settling round put one repeater before the far
pins of each and routed again:

.. code-block:: text

   eco settle: 55 nets with input pins over the slew limit
   eco settle: routing ended with 0 violations
   eco after settling: worst setup -17.3 ps, setup TNS -31.1 ps, worst hold 3.3 ps
   vt_hold setup round 1: 3 endpoints below 3.0 ps of setup, worst -17.3 ps
   vt_hold setup round 1: 13 cells to SLVT
   vt_hold: 13 setup swaps, 0 hold swaps, 2 drivers one flavour faster for slew, 0 leaf buffers one flavour slower

The finish step then printed ``worst slack max -620.02`` in its own
session, the figure of section 5 of runs/r11_make_signoff.rst that is not
read from the database.

Revision B's whole sign-off run then gave SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 927 s
           fail slew/func/SS: 2 pins over; worst eco_repeater_3216855/A 0.405 ns (at most 0.32), eco_repeater_3416857/A 0.3687 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1334 s
           fail slew/func/TT: 73.157 ps (at most 60), pair_pipe/u_axis/p1_column_term[44]$_SDFF_PP1_/CLK; 10 of 12043 pins over
   SIGNOFF FAIL vsu_revb (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The round's log places eco_repeater_32 and eco_repeater_34 each at its one
far load (bucket_store/_15430_/B at (196.7, 115.6) and walker/_20752_/E at
(134.5, 87.2)). The two pins that sign-off names (eco_repeater_3216855/A and
eco_repeater_3416857/A) are taken to be these two, which was not checked
against the database. A repeater at its only load leaves the whole wire
from the driver in front of it, which would explain the miss. The round
runs once and does not judge what its own repeaters leave. The clock
slew miss is at TT only, on 10 clock pins, and its cause has not yet been
read from the reports. Setup (+11.4 ps at SS), hold (+3.3 ps at FF),
equivalence with the RTL, the frozen check (logic and ports kept), DRC,
LVS, IR drop (1.33%) and port skew (34.8 ps) passed. Both misses are listed
in signoff/pending.

.. table:: Sign-off figures of both revisions in r12

   ===============================  ===============  ===============
   Figure                           Revision A       Revision B
   ===============================  ===============  ===============
   Verdict                          SIGNOFF PASS     SIGNOFF FAIL
   Setup at SS                      +12.8 ps         +11.4 ps
   Hold at FF                       +3.6 ps          +3.3 ps
   Port register skew               42.3 ps          34.8 ps
   Clock skew                       105.9 ps         94.2 ps
   IR drop                          1.30%            1.33%
   Power at the workload, TT        104.9 mW         104.5 mW
   Cells (checks/vt_share.tcl)      87,298           86,694
   Wire                             511,175 um       542,529 um
   ===============================  ===============  ===============

The three worst paths of revision B's reports:

.. code-block:: text

   setup, SS  +11.4 ps  pair_pipe/u_axis/a3_column_low[12] -> pair_pipe/u_axis/p1_column_term[0]
   setup, SS  +11.5 ps  g_lane[2].u_lane/a3_cross_factor[11] -> g_lane[2].u_lane/p1_cross_high[20]
   setup, SS  +13.0 ps  g_lane[2].u_lane/a3_cross_factor[11] -> g_lane[2].u_lane/p1_cross_high[18]
   hold, FF   +3.3 ps   pair_pipe/u_axis/a2_dx_magnitude[4] -> g_lane[1].u_lane/p2_axis_sum[11]
   hold, FF   +4.1 ps   pair_pipe/slot_subtile[34] -> u_trans_store/g_bank[2].u_regfile/u_macro
   hold, FF   +5.9 ps   walker/fetch_footprint[9] -> walker/mask_footprint[9]

The own scripts passed on revision B's final database: scan shift through
16 chains, SLVT share 2.24% of 86,694 cells, start utilization 55.05%
(final 61.10%), and the pin check, with every north, west and east pin at
revision A's coordinates and the 109 south pins 8.64 um up in revision A's
order. The pin check's two bad inputs failed on exactly the moved west pin
and the swapped south pins.

The layout picture of revision B's final database is
runs/img/vsu_revb_6_final.png and its clock trees
runs/img/vsu_revb_6_final_clock.png.

4. Hand-off
===========

``make handoff`` was run for both revisions on r12's final databases, and
``make check-views`` passed on 9 items for each. Revision A's views equal
r11t's but for their first line and the GDS's hash in the manifest.
Revision B's abstract has SIZE 228.528 BY 136.08 with its pins moved by the
die's lower-left corner (0, 8.64). Revision B's views come from a database
that has not passed sign-off.
