====================================================================
Run r4e: the ECO stage on r4's routed database, and a whole sign-off
====================================================================

1. ECO stage
============

Run r4e is the ECO stage of commit bb4b5bf on the router's database of run
r4 (work folder flow_g), then the final stage and GDS, then the whole
sign-off run with ``--record``. The stages were run by their ORFS targets,
with the commands that ``make`` gives them (``make -n``), because the
work folder's stamps no longer match (runs/r4_make_signoff.rst, section 2);
the placed database is byte for byte the one that ``make`` makes from empty
at this commit (run c4 has the same checksum).

The stage took the tree's double-spacing rule off 351 clock nets, buffered
25 ports, inserted 26 buffers on 13 slew misses, resized 243 cells for setup
and inserted hold buffers for 1,013 endpoints under the 8 ps margin. It
rerouted 6,291 nets (1,873 for wires over changed cells), and the router
converged in six passes without a pin lacking access:

.. code-block:: text

   eco: non-default rule taken off 351 clock nets
   eco: 2092 cells new, resized, moved or abutting those; 6291 nets routed again, 1873 of them for wires over those cells
   [INFO DRT-0199]   Number of violations = 14168.
   [INFO DRT-0199]   Number of violations = 702.
   [INFO DRT-0199]   Number of violations = 326.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: incremental routing ended with 0 violations
   eco after repair: worst setup -11.5 ps, setup TNS -19.1 ps, worst hold 3.0 ps

The stage took 45 minutes at 12 threads (commit bb4b5bf's full reroute was
not needed). The final stage and the GDS took 4 minutes.

2. Whole sign-off
=================

.. code-block:: text

   signoff run signoff/vsu.toml -D flow=build/flow_g -j 4 --record --out build/signoff/vsu_r4e
   SIGNOFF OPEN vsu (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ran 30 minutes. The figures went to runs/signoff.csv.

=============  =======  ==============================================================
Check          Verdict  Figures
=============  =======  ==============================================================
slack          open     setup -11.5 ps at SS, 3 of 27,672 endpoints, -21.6 ps in all;
                        hold +3.4 ps at FF, +7.6 ps at TT, +8.4 ps at SS (met)
clocks         open     core_clk port registers 84.9 ps from the mean at SS (31 of
                        499 over 47.6 ps), 73.0 at TT, 65.8 at FF; clock slew 58.3
                        ps at TT (limit 60)
electrical     open     slew: 17 pins over 320 ps at SS, 6 at TT, 0 at FF (worst
                        615.6 ps); capacitance: 3 pins over at every corner (worst
                        32.3 fF against 23.0); port buffers: 0 ports unbuffered
ir             pass     VDD 1.76%, VSS 1.54% (limit 2%)
power          pass     113.0 mW on the sustained workload at TT
drc            pass     258 rules on 80 of 400 windows; GDS matches the database
lvs            pass     0 shorts, 0 of 110,106 nets open, 558 port labels
routing        pass     0 violations, 0 opens, nothing above M7
mutants        pass     survivors 29, 90, 97, 104, 106, 108 (below)
others         pass     lock, size, placement, structure, design, crossings, grid,
                        equiv, parasitics, corners, bench, coverage, rtl,
                        constrained, exceptions, sdc, macros, gatesim, goals
=============  =======  ==============================================================

The setup misses are the axis's a2 to a3 row term (-11.5 ps), lane 7's a3
to p1 cross term (-5.4 ps) and ``bl_ready`` into the output queue's write
pointer (-4.6 ps). Hold is met at every corner for the first time.

The slew and capacitance misses all lie on five wire buffers that the ECO
stage's ``repair_design`` put on 125 um ``depth_in`` nets:

.. code-block:: text

   depth_in/wire24057 HB1xp67_ASAP7_75t_L at (191.3, 141.2) PLACED
      Y net depth_in/net24047 fanout 2 span 125.7 x 1.1 um
   depth_in/_4672_ INVx4_ASAP7_75t_L at (65.7, 142.3) PLACED

HB1xp67 is on the flow's dont-use list (``*xp*``). The ORFS run target
loads no dont-use list, and ORFS's own stages set it each, so the ECO
stage could use any cell: the final database also holds 882 HB4xp67 RVT
delay cells from the hold repair and 14 NOR2x1p5 from sizing, none of which
the flow allows elsewhere. Commit b6dfc70 makes eco.tcl apply the list. It
has not been run on the full design yet.

The clock tree is r4's (runs/c4_port_clock.rst). 31 port registers are
over, against r4n's 69: the mean moved from 454.1 to 456.6 ps and the east
reset synchronizer from 553.7 to 541.5 ps with the ECO's changes, which were
not traced further. The leaf moves of run c4 are not in this database.

The mutant survivors of this draw are the classes already answered in
runs/b1_bench_first.rst: 29 (the record bank's write in the same cycle as
a read, out of reach), 90, 97 and 104 (configuration sent or captured more
often than needed, which doc/interface.rst section 4.1 allows), 106
(``tile_parity`` stuck at 0 in the intake's admission test, one cycle of
``sp_ready``, no change in output or pair rate) and 108 (``!status_ack``
inverted in the status path, by its description the status acknowledge
survivor 109 of b1: one more cfg_clk cycle of status latency, which section
4.2 allows). Their numbers differ from b1's because the tool draws again;
they were matched by the tool's descriptions, not run again on mutated
copies.

3. Own scripts
==============

``make -k -o gplace -o synth FLOW_WORK=build/flow_g own-signoff-checks`` on
the same final database:

.. code-block:: text

   chain 15  cfg_clk   length   126  true      PASS
   SCAN PASS
   SCAN FAIL chains 5 9, 469 scan flops on no chain                 (bad input)
   FOURSTATE PASS
   check-fourstate-bad: the bad input fails as it must
   SLVT share      0.00% of 109374 cells, limit 25%
   VT PASS
   VT FAIL SLVT share 33.33% above the 25% limit (36458 of 109374 cells)   (bad input)
   Start utilization 50.06% within 50% +/- 1.0 points
   Final utilization 57.38% is reported only, with no bound in the specification
   UTIL PASS
   UTIL FAIL start utilization 56.88% outside 50% +/- 1.0 points     (bad input)
   check_floorplan: 0 failed
   check_floorplan rejected the bad floorplan on every item, as expected
   RESET PASS
   check-reset-bad: the bad input fails as it must

The scan run shifted through all 16 chains on the final netlist: 15 on
core_clk of 868 or 869 flops, two of them inverting, and one on cfg_clk of
126. The "(bad input)" marks are added here. Each passed on the design and failed on its bad input.

4. Not done
===========

``make signoff`` has still not run from an empty work folder to its end in
one invocation: r4 reached routing that way, and the ECO, final and
sign-off of r4e were run by their ORFS targets and the sign-off command.
The picture in the README (runs/img/vsu_6_final.png) is r4e's final
database, drawn by ``make -o place FLOW_WORK=build/flow_g IMAGE_STAGE=6_final
layout-image``.
