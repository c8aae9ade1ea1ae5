=====================================================
Run r19: revision A of the mended radius to sign-off
=====================================================

1. Run
======

Run r19 is ``make signoff-reva`` in a clean clone at commit 400b047, on the
15-core machine, with an empty work folder. Synthesis read the RTL of
f0d8c62, the first layout of the footprint radius of 65535 and the 16-bit
pixel distances (doc/plan.rst sections 3.3 and 3.6). The clone was moved to
47676d7 while the detailed route ran. That commit registers the same low 31
bits of the axis squares by a cast instead of a part-select, for Icarus, so
the stages after synthesis were not run again, and the sign-off run read
the RTL of 47676d7 (its equivalence check is in section 5).

Three changes of the flow, each from run r18's misses, were in it from the
floorplan or the tree on:

===============================  ===================================================
Change                           Reason in r18
===============================  ===================================================
M7 straps at 5.4 um (10.8 um)    static drop 2.0106% on VDD at the register files
                                 (flow/scripts/pdn.tcl)
leaf buffers moved to their      clock slew 73.8 ps at TT at an axis A1 register,
registers, wide leaves split     whose leaf buffer stood 76.2 um from its registers
                                 (tree_moves.tcl, leaf_splits.tcl)
port leaves balanced again on    port registers 52.1 ps from the mean at SS, where
the routed extraction            the tree's estimates had 24.8 ps (port_leaves.tcl,
                                 eco.tcl)
===============================  ===================================================

2. To the routed database
=========================

==================  ==============================================================
Stage               Figures
==================  ==============================================================
synthesis           97,038 cells with the 13 macros (93,141 before f0d8c62),
                    12,190 um2 of standard cells
floorplan           die 242.352 x 153.360 um (37,167 um2), 49.95%, from
                    12,891.9 um2 of cells after the scan swap
placement           worst setup +1.2 ps after the placement repair
clock tree          9 wide leaves split, 4 leaf buffers and 8 taps moved; worst
                    setup +8.4 ps, hold +6.4 ps on placement parasitics; 2.28%
                    SLVT of 98,299 logic cells
global route        no overflow after 4 extra iterations, 746,118 um. Setup
                    -23.6 ps, TNS -269.8 ps, hold -8.2 ps on global-route
                    parasitics
detailed route      0 violations, 580,815 um, 51 min, 32.1 GB
routed extraction   setup +4.3 ps, TNS 0.0, hold -7.9 ps, 127 slew and
                    capacitance misses, 28 ports without a buffer (ECO stage,
                    before its repairs)
==================  ==============================================================

3. ECO stage and settling round
===============================

On the routed extraction eight leaf buffers had port registers more than
35 ps from the mean, all of them leaves of the transmittance store's
``clk_touched`` gate at +39.8 to +40.7 ps. No other net of that gated
branch brought them nearer, so none moved:

.. code-block:: text

   eco routed: 8 leaf buffers with port registers over 35 ps from the mean
   eco: clkbuf_3_1__f_pair_pipe\/u_trans_store\/clk_touched keeps its parent (port registers +39.9 ps)
   eco: 0 leaf buffers of port registers fed from another net

So the ECO stage's balancing changed nothing in this run. The tree stage's
balancing moved no leaf either (its eight leaves over 37 ps, the same
``clk_touched`` leaves, kept their parents), so the port skew that sign-off
read (section 5) is that of this layout's tree. Which of the tree changes,
or the new placement, brought the north depth registers in was not traced.

The stage buffered the 28 ports, repaired slew (27 buffers, 4 resized), ran
setup repair (5 Vt swaps) and hold repair (215 hold buffers for 473
endpoints), and routed every net again on the kept guides in 46 min:

.. code-block:: text

   eco full: routing ended with 0 violations
   eco after repair: worst setup 7.1 ps, setup TNS 0.0 ps, worst hold 3.9 ps

The settling round put a repeater on four nets whose far pins its route had
left over the slew limit, long nets of the walker and the bucket store
across the depth SRAMs (80 um from driver to loads), and routed again.
Its route took 45 min and ended with 0 violations:

.. code-block:: text

   eco after settling round 1: worst setup 10.2 ps, setup TNS 0.0 ps, worst hold 5.1 ps
   bucket_store/place8888/A              320.00  340.27  -20.27 (VIOLATED)
   eco settle: 4 repeaters in 1 rounds; 1 nets still with input pins over the slew limit

The finish step's Vt swap took that miss (one driver one flavour faster),
and sign-off read 302.8 ps at that pin:

.. code-block:: text

   vt_hold: core_clk mean latency 426.2 ps, earliest port register 13.5 ps before it
   vt_hold: 0 setup swaps, 0 hold swaps, 1 drivers one flavour faster for slew, 0 leaf buffers one flavour slower

4. Own scripts
==============

The own scripts of ``make signoff-reva`` passed on the final database, and
each bad input failed as it must: scan shift through all 16 chains (970
shift cycles), SLVT 2.17% of 103,514 cells, start utilization 50.00% and
final 55.67%, the four-state run and the reset fan-out check.

Because the clone had moved to 47676d7, the reset fan-out check's
dependency on synthesis ran synthesis again on that RTL, and the floorplan
check's dependency ran the floorplan and global placement again. Both
checks therefore read databases of the RTL of 47676d7, rebuilt in r19's
work folder, and the sign-off run read that synthesis netlist (97,025 cells
by its count). The clock tree and every later stage, and the final database,
are those of section 2.

5. Sign-off
===========

The whole sign-off run of ``make signoff-reva`` (signoff 1.6d, with
``--record``) gave SIGNOFF OPEN: 26 checks passed, and the only open item
is the die area, listed in signoff/pending.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 193 s
   PASS  crossings    10 of 10 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 763 s
   PASS  slack        42 of 42 items passed, 766 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  clocks       16 of 16 items passed, 1242 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 37167 (at most 36370) [open: ...]
   SIGNOFF OPEN vsu (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The equivalence check read the RTL of 47676d7 against the netlists of the
run and passed. The items that r18 failed read as follows.

=================================  ======================  ======================  =========
Item                               r18                     r19                     Limit
=================================  ======================  ======================  =========
drop/VDD                           2.0106%                 1.1343%                 2%
drop/VSS                           1.9947%                 1.1331%                 2%
port_skew/func/SS/core_clk         52.1 ps, 26 over        23.5 ps, 0 over         47.6 ps
port_skew/func/TT/core_clk         47.8 ps, 1 over         16.6 ps, 0 over         47.6 ps
slew/func/TT                       73.8 ps, 19 pins over   56.3 ps, 0 over         60 ps
crossings (shift mode)             FAIL                    PASS
=================================  ======================  ======================  =========

The worst clock slew is now at an axis A1 register
(``pair_pipe/u_axis/a1_dx_magnitude[39]``), 3.7 ps inside the limit. The
drop figures are with the 44 M7 pin shapes of each rail as ideal sources.

=====================================  ==============================================
Figure                                 r19
=====================================  ==============================================
setup, func, SS                        +10.2 ps, a lane's cross product
                                       (a3_dx_magnitude[0] to p1_cross_low[32])
hold, func, FF                         +5.1 ps, a scan shift path into the axis
setup, shift, SS                       +740 ps
``scan_en`` in shift mode              setup at least 4.83 ns at SS, hold at least
                                       +17.8 ps at FF (the run's slack tables)
power                                  107.0 mW on test=workload at TT
cells                                  97,025 at synthesis, 90,850 logic cells
                                       (buffers and ties aside), 12,767 registers
wire                                   584,056 um, 0 router violations
coverage, mutants                      99.8% of lines, 98.7% of branches; 28 of 30
                                       and 15 of 20 in control
die                                    242.352 x 153.360 um, 37,167 um2
=====================================  ==============================================

runs/img/vsu_r19_6_final.png shows the final database with cells coloured
by unit, and runs/img/vsu_r19_6_final_clock.png its clock trees.

6. Revision B to global routing
===============================

Once the sign-off run had ended, ``make revb-grt`` in the same clone at
769d092 laid out revision B from the frozen netlist, and ``make check-pins
REVA_STAGE=`` compared its floorplan with r19's final database (the empty
``REVA_STAGE`` keeps make from rebuilding revision A's stages, whose stamps
the own checks had changed). The figures below are this partial run's.

==================  ==============================================================
Stage               Figures
==================  ==============================================================
floorplan           die 242.352 x 144.720 um (south edge 8.64 um up), 54.43%
pin check           pin_check: 0 failed (8 items), by the strip rule before 67579b8
placement           worst setup +1.1 ps after the placement repair
clock tree          7 wide leaves split, 10 leaf buffers and 15 taps moved; worst
                    setup +12.6 ps, hold +6.0 ps; 4,450 hold buffers; 2.20% SLVT
                    of 97,870 logic cells
global route        no overflow after 3 extra iterations, 749,964 um. Setup
                    -35.6 ps, TNS -379.7 ps, hold -4.0 ps on global-route
                    parasitics
==================  ==============================================================

Revision A read -23.6 ps at the same point and +4.3 ps on the routed
extraction.

``make revb-route`` then stopped in its first pass, after 6 min:

.. code-block:: text

   Failed to find a path between pin sp_data[113] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net sp_data[113] in worker of routeBox ( 0 8640 ) ( 3990 12630 ).

r19's pin placement had put ``sp_data[113]`` at y = 8.640 um, on the top
edge of the south strip, which is revision B's die edge, and four more west
pins between it and revision B's core at 9.720 um. flow/scripts/pins.tcl
started the side pins' range at the strip, and the pin check's strip item
held them only to the strip, so both passed these pins. Commit 67579b8
starts the side pins at revision B's core in both, with a bad case
(tests/cases/pins_west_low). On r19's final database against rb3's
floorplan the mended check fails:

.. code-block:: text

   FAIL strip        no west or east pin of revision A below revision B's core, y = 9.720 um; inside: {sp_data[113]:8.640} {sp_data[114]:8.736} {sp_data[115]:8.832} {sp_data[116]:8.928} {sp_data[117]:9.024}

Revision B keeps revision A's side pins, so revision A must be laid out
again from its floorplan before revision B can be routed, and the frozen
netlist written again from that run.

7. Not done
===========

The frozen netlist was written from this run's final database (plan
section 8.5), and revision A's hand-off views from it (``make handoff
REV=reva HANDOFF_RUN=r19``, then ``make check-views REV=reva``: VIEWS PASS,
9 items). Both were made before the pin fault of section 6 was found, and
revision A's next layout will replace them. Revision B's routing and repair,
its sign-off and equivalence, its pin check on the final database, and its
hand-off views are not made. The die area stays open:
the lock's 36,370 um2 is the outline of the netlist before f0d8c62.
