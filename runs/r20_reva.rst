=====================================================
Run r20: revision A of the mended determinant
=====================================================

1. Run
======

Run r20 is ``make signoff-reva`` in a clean clone at commit f0d0130, on the
15-core machine at 8 threads, with an empty work folder. It is the first
layout of the RTL of 83e2ef8, which forms the footprint determinant with
two fraction bits and a sticky bit (doc/plan.rst section 3.3), and the first
whose west and east pins start at revision B's core (commit 67579b8). The
flow is that of run r19 (runs/r19_reva.rst). No file of the clone changed
during the run.

2. To the routed database
=========================

The stages read as follows. Setup and hold are the flow's own figures.

==================  ==============================================================
Stage               Figures
==================  ==============================================================
synthesis           97,181 cells with the 13 macros (97,038 in r19)
floorplan           die 242.352 x 153.360 um (37,167 um2), 50.03%, from
                    12,912.2 um2 of cells after the scan swap
placement           worst setup +5.0 ps after the placement repair
clock tree          5 wide leaves split, 2 leaf buffers and 12 taps moved,
                    1,696 tree buffers in SLVT; worst setup +25.0 ps, hold
                    +3.2 ps on placement parasitics
global route        no overflow after 2 extra iterations, 751,217 um. Setup
                    -15.8 ps, TNS -126.5 ps, hold -9.4 ps on global-route
                    parasitics
detailed route      0 violations, 585,877 um, 49 min, 32.4 GB peak
routed extraction   setup -7.3 ps, TNS -7.3 ps, hold -5.3 ps, 122 slew and
                    capacitance misses, 29 ports without a buffer (ECO stage,
                    before its repairs)
==================  ==============================================================

3. ECO stage and settling round
===============================

On the routed extraction no leaf buffer had port registers more than 35 ps
from the mean, so the port-leaf balancing of the ECO stage moved nothing.
The stage buffered the 29 ports, repaired slew (11 buffers, 2 resized),
ran setup repair (3 cells resized, one of them a Vt swap) and hold repair
(45 hold buffers for 373 endpoints), and routed every net again on the
kept guides in 52 min, with a peak of 34.7 GB:

.. code-block:: text

   eco routed: 0 leaf buffers with port registers over 35 ps from the mean
   eco full: routing ended with 0 violations
   eco after repair: worst setup 1.3 ps, setup TNS 0.0 ps, worst hold 5.2 ps

The settling round found no net with input pins over the slew limit, so it
placed no repeater and did not route again. The finish step's Vt pass made
18 setup swaps:

.. code-block:: text

   eco settle: 0 nets with input pins over the slew limit
   vt_hold: 18 setup swaps, 0 hold swaps, 0 drivers one flavour faster for slew, 0 leaf buffers one flavour slower

4. Own scripts
==============

The own scripts of ``make signoff-reva`` passed on the final database, and
each bad input failed as it must: scan shift through all 16 chains (971
shift cycles), SLVT 2.05% of 103,531 cells, start utilization 50.08% and
final 55.63%, the floorplan check, the four-state run and the reset fan-out
check. Synthesis, the floorplan and global placement were up to date when
the checks ran, so every check read this run's databases.

5. Sign-off
===========

The whole sign-off run of ``make signoff-reva`` (signoff 1.6d, with
``--record``) gave SIGNOFF PASS with 27 checks passed. The lock check is
not applicable in the run clone, whose parent folder holds no locked
limits, and the clone's signoff/vsu.limits.toml is the locked file of
commit 83e2ef8.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  slack        42 of 42 items passed, 450 s
   PASS  clocks       16 of 16 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 1970 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS vsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The equivalence check read the RTL of 83e2ef8 against the run's netlists
and passed. The items that have bound in earlier runs compare with r19 as
follows.

=================================  ======================  ======================  =========
Item                               r19                     r20                     Limit
=================================  ======================  ======================  =========
setup, func, SS                    +10.2 ps                +11.9 ps                0
hold, func, FF                     +5.1 ps                 +5.2 ps                 0
hold, shift, FF (``scan_en``)      +17.8 ps                +1.8 ps                 0
drop/VDD                           1.1343%                 1.1333%                 2%
port_skew/func/SS/core_clk         23.5 ps                 29.0 ps                 47.6 ps
slew/func/TT                       56.3 ps                 55.9 ps                 60 ps
die_area_um2                       37,167 (limit 36,370)   37,167                  37,360
=================================  ======================  ======================  =========

The other figures of the run are below.

=====================================  ==============================================
Figure                                 r20
=====================================  ==============================================
setup, func, SS                        +11.9 ps, a lane's exponent
                                       (p2_axis_sum[14] to e1_table_value[3])
hold, func, FF                         +5.2 ps, axis to lane distance register
``scan_en`` in shift mode              setup at least 4.67 ns at SS, hold at least
                                       +1.8 ps at FF, into the SE pin of
                                       cfg_reset_sync/delay_1 (the run's slack tables)
power                                  106.6 mW on test=workload at TT
cells                                  97,168 at synthesis by sign-off's count
wire                                   586,864 um, 0 router violations
coverage, mutants                      99.8% of lines, 98.7% of branches; 28 of 30
                                       and 14 of 20 in control, on the cases of
                                       f0d0130
die                                    242.352 x 153.360 um, 37,167 um2
=====================================  ==============================================

The hold slack of ``scan_en`` at the cfg_clk scan flop is 1.8 ps, much
less than r19's. The flow does not repair hold from ``scan_en`` to the
cfg_clk scan flops (see the README's weaknesses), so that figure is what
placement and routing left.

The bench, coverage and mutant figures are those of the cases at f0d0130.
The needle tiles of run b5 landed after the run began, and the mutant
figure of 15 of 20 in control with them is run b5's.

runs/img/vsu_r20_6_final.png shows the final database with cells coloured
by unit, and runs/img/vsu_r20_6_final_clock.png its clock trees.

6. Frozen netlist and views
===========================

``make frozen-netlist FROZEN_RUN=r20`` at f0d0130 wrote
netlist/vsu_reva.v.gz from the final database (SHA-256 009b0f17..., plan
section 8.5). Revision B is laid out from it in run rb4, which was cut off,
and in run rb5 (runs/rb5_revb.rst).
``make handoff REV=reva HANDOFF_RUN=r20`` wrote revision A's views into
handoff/reva, each timing view in a session of its own corner, and ``make
check-views REV=reva`` passed on them.

7. Not done
===========

Revision B's repair, its sign-off and equivalence, its pin check on the
final database and its hand-off views belong to run rb4, ``make
signoff-revb`` in the same clone at f0d0130. The run was cut off in its ECO
stage's route, so it made none of them; run rb5 (runs/rb5_revb.rst) made
them from the same netlist. Its stages up to then read as follows.

==================  ==============================================================
Stage               Figures
==================  ==============================================================
floorplan           die 242.352 x 144.720 um (south edge 8.64 um up), 54.50%
placement           worst setup +0.9 ps after the placement repair
clock tree          worst setup +9.3 ps, hold +2.1 ps on placement parasitics
global route        no overflow, 755,686 um. Setup -21.7 ps, TNS -157.3 ps, hold
                    -2.0 ps on global-route parasitics
detailed route      0 violations, 80 min, 32.0 GB peak
routed extraction   setup +4.3 ps, TNS 0.0, hold -5.6 ps, 138 slew and
                    capacitance misses, 16 ports without a buffer, no port leaf
                    over 35 ps from the mean (ECO stage, before its repairs)
==================  ==============================================================

Its ECO stage buffered the 16 ports, repaired slew (14 buffers, 2 resized),
ran setup repair (2 cells resized) and hold repair (281 hold buffers for
278 endpoints), and was routing every net again on the kept guides when the run was cut
off, with 65 violations left after its last finished iteration.

.. code-block:: text

   eco routed: worst setup 4.3 ps, setup TNS 0.0 ps, worst hold -5.6 ps
   eco routed: 0 leaf buffers with port registers over 35 ps from the mean
   [INFO RSZ-0032] Inserted 281 hold buffers.
