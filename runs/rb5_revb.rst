=====================================================
Run rb5: revision B of the mended determinant
=====================================================

1. Run
======

Run rb5 is revision B of r20's frozen netlist (netlist/vsu_reva.v.gz,
SHA-256 009b0f17..., the RTL of 83e2ef8), laid out from an empty work
folder in a clean clone at commit c7036f2, on the 15-core machine at 8
threads (12 for global and detailed routing, the ECO stage and the
settling round, the flow's ROUTE_CORES). The flow files,
the constraints and the netlist of c7036f2 are those of run rb4 (f0d0130
with r20's netlist), whose ECO stage was cut off (runs/r20_reva.rst,
section 7). No file of the clone changed during the run.

The commands were, in order:

.. code-block:: text

   make -j2 --output-sync=target revb-final
   make revb-signoff-run
   make revb-own-checks REVA_DB=build/flow/results/asap7/vsu/base/3_3_place_gp.odb REVA_STAGE=gplace
   make handoff REV=revb HANDOFF_RUN=rb5
   make check-views REV=revb

``make signoff-revb`` runs the same targets, but first builds revision A to
its final database for the pin check. Here the pin check read revision A's
placed database of the same clone instead (section 4), and the sign-off run
and the own scripts ran side by side.

2. To the routed database
=========================

``revb-final`` built revision A's synthesis, floorplan and global
placement in 20 min for the pin table, then revision B's stages. The
figures are the flow's own, and every stage to the ECO stage's repairs
gave the same figures as rb4.

==================  ==============================================================
Stage               Figures
==================  ==============================================================
pin table           556 pins from revision A's global placement, the same rows
                    as r20's pin file (handoff/reva/vsu_pins.csv) by ``diff``
floorplan           die 242.352 x 144.720 um (south edge 8.64 um up), 54.50%
placement           worst setup +0.9 ps after the placement repair
clock tree          2 wide leaves split, 3 leaf buffers moved; worst setup
                    +9.3 ps, hold +2.1 ps on placement parasitics
global route        no overflow, 755,686 um. Setup -21.7 ps, TNS -157.3 ps, hold
                    -2.0 ps on global-route parasitics
detailed route      0 violations, 592,055 um, 78 min, 32.3 GB peak
routed extraction   setup +4.3 ps, TNS 0.0, hold -5.6 ps, 138 slew and
                    capacitance misses, 16 ports without a buffer, no port leaf
                    over 35 ps from the mean (ECO stage, before its repairs)
==================  ==============================================================

3. ECO stage and settling round
===============================

The ECO stage buffered the 16 ports (``cfg_rdata[31:16]``), repaired slew
(14 buffers, 2 resized), ran setup repair (2 cells resized, one a Vt swap)
and hold repair (281 hold buffers for 278 endpoints), and routed every net
again on the kept guides in 74 min, with a peak of 34.8 GB. The route had
65 violations after its 10th iteration, where rb4 was cut off, and 0 after
its 21st:

.. code-block:: text

   eco routed: worst setup 4.3 ps, setup TNS 0.0 ps, worst hold -5.6 ps
   [INFO RSZ-0032] Inserted 281 hold buffers.
   eco full: routing ended with 0 violations
   eco after repair: worst setup 10.5 ps, setup TNS 0.0 ps, worst hold 6.3 ps

The settling round found no net with input pins over the slew limit, and
the finish step's Vt pass swapped nothing:

.. code-block:: text

   eco settle: 0 nets with input pins over the slew limit
   vt_hold: 0 setup swaps, 0 hold swaps, 0 drivers one flavour faster for slew, 0 leaf buffers one flavour slower

No ECO script or patch was written for this layout.

4. Own scripts
==============

``make revb-own-checks`` passed on the final database: scan shift through
all 16 chains (971 shift cycles), SLVT 2.13% of 102,870 cells, start
utilization 54.50% (target 55%) and final 59.76%. The pin check held the
final database to revision A's placed database of this clone, whose 556
pins are r20's (section 2), and each of its three bad inputs failed on its
own items alone:

.. code-block:: text

   PASS outline      die 0.000 8.640 242.352 153.360, core 1.296 9.720 241.056 152.280, south edge 8.640 um above revision A's for a 8.640 um strip
   PASS west         131 of 131 pins at revision A's coordinates, layer and size
   PASS north        195 of 195 pins at revision A's coordinates, layer and size
   PASS east         121 of 121 pins at revision A's coordinates, layer and size
   PASS south        109 of 109 pins at revision A's x, layer and size, 8.640 um up
   PASS south_order  109 of 109 south pins on revision B's south edge, west to east as in revision A
   PASS strip        no west or east pin of revision A below revision B's core, y = 9.720 um
   pin_check: 0 failed

The pin files of the two revisions' hand-off (section 6) were also
compared with ``awk`` and ``diff``: the west, north and east rows of
handoff/revb/vsu_pins.csv equal those of handoff/reva/vsu_pins.csv line
for line, and the 109 south rows have revision A's names, x, layer and
size, all at y = 8.640 um.

5. Sign-off
===========

The whole sign-off run (signoff/vsu_revb.toml, with ``--record``) gave
SIGNOFF PASS with 28 checks passed. The lock check is not applicable in
the run clone, whose parent folder holds no locked limits; the clone's
signoff/vsu.limits.toml is the locked file of commit 83e2ef8.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        42 of 42 items passed, 756 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  clocks       16 of 16 items passed, 1429 s
   PASS  rtl          7 of 7 items passed, 1580 s
   PASS  gatesim      24 of 24 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 1882 s
   SIGNOFF PASS vsu_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check found 0 changes of logic and ports against the frozen
netlist, which is revision B's synthesised netlist. The equivalence check
proved 171 outputs and 12,765 registers' next states, clocks and resets of
the final netlist equal to it. The ``rtl`` check compared that netlist with
the RTL of 83e2ef8, with ``scan_en`` and ``scan_mode`` at 0: 155 of 155
outputs and 12,809 of 12,819 registers' next states proved equal, and 0
differences in 64 random runs of 20,000 cycles. It is not a full proof: 10
of its 40,094 compare points, among them the ``u_digit_double[4]``
registers of the lanes, rest on the random cycles alone. The gate-level
check ran the twelve bench tests, among them ``+test=random +seed=7`` with the
exponent, wide-splat and needle tiles of runs b3, b4 and b5, on the
synthesised and the final netlist, each from four initial states, and all
passed.

=================================  ======================  ======================  =========
Item                               r20 (revision A)        rb5 (revision B)        Limit
=================================  ======================  ======================  =========
setup, func, SS                    +11.9 ps                +10.5 ps                0
hold, func, FF                     +5.2 ps                 +6.3 ps                 0
hold, shift, FF                    +1.8 ps (``scan_en``)   +6.3 ps (as in func)    0
``scan_en`` in shift mode          setup 4.67 ns, hold     setup 6.18 ns at SS,
                                   +1.8 ps                 hold +17.2 ps at FF
drop/VDD, drop/VSS                 1.133%, 1.133%          1.168%, 1.238%          2%
port_skew/func/SS/core_clk         29.0 ps                 33.4 ps                 47.6 ps
slew/func/TT                       55.9 ps                 48.7 ps                 60 ps
die_area_um2                       37,167                  35,073                  37,360
power, test=workload, TT           106.6 mW                106.4 mW
wire                               586,864 um              592,225 um
cells (checks/vt_share.tcl)        103,531                 102,870
=================================  ======================  ======================  =========

The ``scan_en`` figures are the worst rows with ``scan_en`` as start point
in the run's slack tables of shift mode (timing/shift/FF/sta.tsv and
timing/shift/SS/sta.tsv): hold +17.2 ps into the SE pin of
walker/entry_record[5][43] at FF, setup 6.18 ns into
regs/status_tiles[8] at SS. The SE pins of the cfg_clk reset synchronizer,
r20's worst at +1.8 ps, have +140.2 ps here. The flow still does not
repair hold from ``scan_en`` to the cfg_clk scan flops (README,
weaknesses), so these figures are what placement and routing left.

The other figures: worst setup path
pair_pipe/g_lane[0].u_lane/a3_cross_factor[13] to p1_cross_low[32]; worst
hold path pair_pipe/u_axis/a2_cross_factor[43] to
g_lane[0].u_lane/a3_cross_factor[16]; clock arrival at the port registers
368.9, 284.1 and 238.6 ps for ``core_clk`` and 65.4, 49.2 and 40.7 ps for
``cfg_clk`` at SS, TT and FF; power groups 71.9 mW macros (estimate),
15.7 mW clock, 12.3 mW registers, 6.4 mW combinational, 1.9 mW of it
leakage, 4,104 nJ for the workload; 0 DRC violations of 258 rules;
pair_rate_pct 97; coverage 99.8% of lines and 98.7% of branches; mutants
28 of 30 and 15 of 20 in control, on the cases of c7036f2.

runs/img/vsu_rb5_6_final.png shows the final database with cells coloured
by unit, and runs/img/vsu_rb5_6_final_clock.png its clock trees.

6. Views
========

``make handoff REV=revb HANDOFF_RUN=rb5`` wrote revision B's views into
handoff/revb, each timing view in a session of its own corner, and ``make
check-views REV=revb`` passed on them with 9 items, among them
``lef-size`` (SIZE 242.352 BY 144.72 equals the die) and ``lef-pins`` (556
shapes equal the database's, moved by the die's lower-left corner
(0, 8.64)). The models give these clock insertion delays
(``min_clock_tree_path`` to ``max_clock_tree_path``, rising edge):
``core_clk`` 270.2 to 379.7 ps at SS and 185.0 to 252.0 ps at FF,
``cfg_clk`` 49.8 to 57.4 ps at SS and 33.0 to 38.5 ps at FF.
