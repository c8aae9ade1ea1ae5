=======================================================
Run r3n: the first whole sign-off run
=======================================================

1. Run
======

Run r3n is ORFS's final stage (do-finish, do-gds) on the routed and filled
database of run r3, without the ECO stage, in a copy of r3's work folder,
followed by the whole sign-off run with the figures recorded:

.. code-block:: text

   signoff run signoff/vsu.toml -D flow=build/flow_r3n -j 2 --record --out build/signoff/vsu_r3n

It ran at 2 jobs beside the ECO attempt of r3, for memory. signoff/pending
held the rows of commit 8cb846e while it ran.

2. Verdict and checks
=====================

.. code-block:: text

   SIGNOFF FAIL vsu (not signed off): 20 passed; failed: routing, power, drc, lvs; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 2 h 25 min at 2 jobs. Power, DRC and LVS failed only on their
pending rows, which had been written before they were ever judged (each
"nothing fails under the pending row"), so their own items passed; those
rows are gone now. Routing stood as an error (section 4). The figures
recorded in runs/signoff.csv are those of the last line below.

============  ======  ======================================================
Check         Result  Items and notes
============  ======  ======================================================
lock          PASS    2 of 2
design        PASS    14 of 14
bench         PASS    15 of 15
coverage      PASS    3 of 3
mutants       PASS    2 of 2; survivors 29 (bucket store write enable) and
                      90 (register write strobe) noted by the tool, both
                      out of reach of allowed inputs (b1_bench_first.rst)
gatesim       PASS    22 of 22, synthesized and final netlists
size          PASS    2 of 2, 97,107 cells at synthesis
equiv         PASS    6 of 6, with scan_en and scan_mode at 0
rtl           PASS    7 of 7; 8 of 43,809 compare points on random cycles
structure     PASS    7 of 7 with the register bus's [[allow]] entries
crossings     PASS    7 of 7
placement     PASS    4 of 4
macros        PASS    19 of 19
grid          PASS    7 of 7
routing       ERROR   5 of 6; a tile's OpenROAD stopped for memory
antenna       N/A     the kit has no antenna rules
power         FAIL    4 of 5, the fifth the pending row only; 112.9 mW
ir            OPEN    0 of 2; VSS 3.70%, VDD 3.35% against 2%
drc           FAIL    3 of 4, the fourth the pending row only; the deck ran
                      on 80 of the die's 400 windows, and 29,639 markers in
                      17 rules that stock blocks break too are not judged
lvs           FAIL    7 of 8, the eighth the pending row only; the kit has no
                      LVS deck, so metal and vias were traced to pins
corners       PASS    11 of 11
parasitics    PASS    3 of 3
slack         OPEN    35 of 42
clocks        OPEN    13 of 16, port skew at SS, TT and FF
electrical    OPEN    6 of 13, slew in both modes at three corners, port
                      buffers
sdc           PASS    21 of 21
constrained   PASS    19 of 19
exceptions    PASS    3 of 3
goals         PASS    bench_pair_rate_pct 96 against at least 95
faults        N/A     no [[fault]] is listed
record        N/A     14 figures written to runs/signoff.csv
============  ======  ======================================================

.. code-block:: text

   figures: bench_pair_rate_pct=96 synth_cells=97107 die_area_um2=37233 core_area_um2=36317
   cell_area_um2=14744 wire_length_um=5.6602e+05 power_mw=112.88 period_ns=0.952
   setup_slack_ns=-0.024617 hold_slack_ns=-0.018547 timed_endpoints=55662 exceptions=20
   excepted_endpoints=1350 max_delays_ns=15.952

3. Misses
=========

=====================  ====================================================
Item                   Figure
=====================  ====================================================
setup, func, SS        -24.6 ps, 41 of 27,672 endpoints, -329.5 ps in all;
                       ``u_axis/a2_dy_square[15]`` to ``a3_row_high[20]``
hold, FF (both modes)  -18.5 ps, 67 endpoints, -239.6 ps in all; scan shift
                       paths into ``SI`` (worst into
                       ``walker/entry_record[3][61]``) and two register-file
                       data inputs
hold, SS and TT        -2.3 ps (5 endpoints) and -7.2 ps (11 endpoints)
slew                   94 pins over 320 ps at SS (worst 504.6 ps at
                       ``u_axis/u_gate_a3/icg/ENA``), 18 at TT, 22 at FF
port buffers           8 scan ports wired straight to flops
port skew, core_clk    98.9 ps at SS against 47.6 ps, 68 of 499 port
                       registers over, worst the east reset synchronizer
                       (552.8 ps against a mean of 453.9 ps)
IR drop                VSS 3.70% (25.9 mV) and VDD 3.35% (23.5 mV) against
                       2%, at a clock buffer of the axis and at a register
                       file of the transmittance store
=====================  ====================================================

The routing check's first tile was stopped by the kernel for memory (the
ECO's detailed routing held 34 GB beside it), so that check stood as an
error in this run and was run again alone (section 4).

4. Routing check again
======================

With the machine free, the routing check alone on the same database, at 3
jobs and without ``--record``:

.. code-block:: text

   signoff run signoff/vsu.toml -D flow=build/flow_r3n --only routing -j 3 --out build/signoff/vsu_r3n_routing
   PASS  routing      6 of 6 items passed, 1054 s
   figures: wire_length_um=5.6602e+05

5. Own scripts on the final database
====================================

Run with ``make -k FLOW_WORK=build/flow_r3n check-scan check-scan-bad
check-vt check-vt-bad check-util check-util-bad check-fourstate
check-fourstate-bad check-reset-bad``:

.. code-block:: text

   chain  0  core_clk  length   868  true      PASS
   ...
   chain 15  cfg_clk   length   126  true      PASS
   SCAN PASS
   check-scan-bad: the broken chains 5 and 9 fail as they must
   SLVT share      0.00% of 108441 cells, limit 25%
   VT FAIL SLVT share 33.33% above the 25% limit (36147 of 108441 cells)   (bad input)
   Start utilization 50.06% within 50% +/- 1.0 points
   Final utilization 56.98% is reported only, with no bound in the specification
   FOURSTATE PASS
   check-fourstate-bad: the bad input fails as it must
   check-reset-bad: the bad input fails as it must

The floorplan and scan target check and the reset fan-out check read the
placed and the synthesized databases, which r3n's folder does not rebuild;
they were last run in CI on the same settings, not on this copy.
