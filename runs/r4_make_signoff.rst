=====================================================
Run r4: power grid repair and make signoff from empty
=====================================================

1. Power grid
=============

Run r3n missed the static drop limit on both rails (VSS 3.70%, VDD 3.35%
against 2%). ``make signoff`` was started at commit fa7ecec in an empty work
folder, and its placed design was probed with ``make ir-probe``
(flow/scripts/ir_probe.tcl, OpenROAD's ``analyze_power_grid`` at SS with a
vectorless activity of 0.2, fed over the M7 pins). The probe's power comes
from Liberty, not from the workload, so only its worst places are read, and
they matched r3n's:

.. code-block:: text

   ir_probe VDD  22.20 mV at (206.5620, 56.2080) pair_pipe/u_trans_store/g_bank\[1\].u_regfile/u_macro
   ir_probe VSS  19.29 mV at (206.5620, 55.4400) pair_pipe/u_trans_store/g_bank\[1\].u_regfile/u_macro
   ir_probe VSS   7.66 mV at (70.8480, 96.6600) walker/place13279

The grid of the floorplan database was read at both places:

* One core M5 strap of each supply crossed each register file (6.08 um
  wide), so the whole macro current went through that strap and its 11 M4
  to M5 vias.
* The VSS rail at y = 96.66 um, the first rail above the record RAMs, had no
  via stack to M5 between x = 55 and 88 um, where every other rail had one
  at each strap. The rail lies on the edge of the macro grid's 2 um halo, so
  pdngen left its vias out, and the rail was fed only from beyond the macro
  row.

That run was stopped in detailed routing. The fix (commit fcccdab,
flow/scripts/pdn.tcl) gives the macro grids a 1 um halo, inside the 2 um
row keep-out, and the register files a grid of their own with M5 straps at a
1.08 um pitch, joined to the core's M6 straps. A first version also had M6
straps in that grid. pdngen then cut the core's M6 over the macro, and VDD
lost its path to M7 (PSM-0069 on two register files), so M6 was left out.
Each register file now has 6 straps and 66 M4 to M5 vias on each supply,
and 18 vias up to the core M6, and the rail above the record RAMs has its
via stacks.

The table below compares the two grids, the probe on the placed design and
sign-off's ``ir`` check on the final database (section 4).

=======================  ==========  ==========  ===========================
Figure                   Old grid    New grid    Worst place
=======================  ==========  ==========  ===========================
Probe, VDD               22.20 mV    11.61 mV    register files
Probe, VSS               19.29 mV    10.22 mV    register files
Probe, VSS above RAMs    7.66 mV     not in the  record RAM top edge
                                     ten worst
Sign-off, VDD            3.35%       1.76%       register file 0
Sign-off, VSS            3.70%       1.54%       register file 1
=======================  ==========  ==========  ===========================

The old grid's sign-off figures are run r3n's, the new grid's are from the
router's database of this run (section 4).

2. Stages to routing
====================

``make FLOW_WORK=build/flow_g signoff`` at commit fcccdab ran every stage
from synthesis in an empty work folder, at 8 threads and 12 for routing.

================  ===========  ===============================================
Stage             Time         Result
================  ===========  ===============================================
Synthesis         5.5 min
Floorplan         0.8 min
Global placement  8 min
Placement         3 min
Clock tree        8 min        setup -13.3 ps, hold +5.9 ps (flow's figures)
Global route      6.3 min      no overflow, 739,820 um
Detailed route    70.5 min     0 violations
================  ===========  ===============================================

The detailed router's violations after each pass were 27,601, 3,168,
2,041, 24, 4, 4 and 0, close to run r3's.

A ``make ir-probe`` with ``NUM_CORES=2`` on its command line, run in the same
work folder during the clock-tree stage, changed every stage's digest and
rebuilt synthesis to placement at 2 threads beside the running flow. The
clock tree had read the placement before that, so the routed database
descends from the 8-thread stages, but the work folder's synthesis,
floorplan and placement databases are the rebuild's, and the stamps no
longer matched. The probe now takes ``PROBE_CORES`` (commit 1da1875).

3. ECO stage
============

The ECO stage read the routed database and its extraction:

.. code-block:: text

   eco routed: worst setup -26.4 ps, setup TNS -290.5 ps, worst hold -12.1 ps
   eco routed: 93 slew and capacitance misses
   eco routed: 25 signal ports without a buffer

It buffered 25 ports (16 constant register-bus bits, ``scan_en``, two scan
inputs and seven scan outputs), inserted 26 buffers on 13 slew misses,
resized 243 cells for setup (RSZ-0062, not all repaired) and inserted 275
hold buffers for 1,013 endpoints under the 8 ps margin. With the version of
commit fa7ecec it marked 1,152 cells and rerouted 5,423 nets. The router's
passes left 14,470 and 1,481 violations, and the third stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin pair_pipe/g_lane\[0\].u_lane/e1_table_value\[3\]$_SDFF_PP1_/SI does not have access point

The flop was not changed. The stage's retry could not find the cell, since
the database keeps the escaped brackets that the message prints. Commit
1da1875 fixed the look-up and also reroutes the nets of cells that abut a
changed cell (2,092 cells, 6,578 nets). The stage was then run again by its
ORFS target, not through ``make``, because the stamps of the early stages no
longer matched (section 2). Its passes left 16,015 and 1,662 violations, and
the third stopped again, this time with two pins reported:

.. code-block:: text

   [ERROR DRT-1231] Pin splat_in/f4_nearer\[26\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin pair_pipe/g_lane\[0\].u_lane/e1_table_value\[3\]$_SDFF_PP1_/SI does not have access point
   eco: no access point at splat_in/f4_nearer\[26\]$_DFF_P_/SE; 32 nets on or over splat_in/f4_nearer\[26\]$_DFF_P_ routed again

The retry cleared only the first pin's cell. Commit 9144b3d clears every
reported pin's cell; it came after this run had started. The third attempt,
with the second pin's cell cleared (22 nets), passed the third pass but did
not converge. It stopped at the router's 64-pass limit with 2,771
violations, 1,911 of them spacing faults of clock nets against the M1 and M2
rails:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18861.
   [INFO DRT-0199]   Number of violations = 4433.
   [INFO DRT-0199]   Number of violations = 4080.
   [INFO DRT-0199]   Number of violations = 2782.
   [INFO DRT-0199]   Number of violations = 2771.
   violation type: Metal Spacing
           srcs: net:clknet_2_0_0_core_clk_regs net:VSS
           bbox = (49.8460, 56.1690) - (49.8830, 56.1960) on Layer M2
   eco after repair: worst setup -8.7 ps, setup TNS -13.2 ps, worst hold 2.9 ps

The clock nets had been routed again because flops on them abutted a
changed cell, and they carry the tree's wide-spacing rule. Commit 90890ea
keeps the wires of a clock net unless its own pins changed; it has not been
run yet. The repair itself brought setup from -26.4 to -8.7 ps and hold from
-12.1 to +2.9 ps by the stage's own extraction, and left 17 slew and 4
capacitance misses, the worst on repair buffers in depth_in. With the router's
violations the database is not usable, and the final stage was not run on
it. The stage also stopped at its very end with an error at line 365 of
eco.tcl, a line that the script it had started with did not have: the file
had been edited while the stage ran, and OpenROAD reads its script as it
goes. The database had been written before that.

The fourth attempt (commit 65815ad) kept the wires of every clock net
whose own cells had not changed, and rerouted 6,291 nets (1,873 of them for
wires over changed cells). Its passes left 15,168 and 1,614 violations; the
third pass stopped again with DRT-1231 at the same scan input of
``e1_table_value[3]``, and the retry (22 nets cleared) routed on but
stalled at 1,344 violations from its 9th to its 64th pass:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     11      0      4      0     35      0
   Metal Spacing      359    557     53      0      1      0      1      0      1
   Short                0     52     16      0      5      0      3      0      5
   eolKeepOut           0    111     17      0      6      0      6      0      3
   eco after repair: worst setup -11.1 ps, setup TNS -16.0 ps, worst hold 3.7 ps

The router's report names 327 clock nets, and 906 of its violations involve
the 351 nets that carry the tree's double-spacing rule, against the M1 and
M2 rails. A comparison of the clock wires before and after the stage (a
throw-away odb script, not kept) found 381 clock nets with changed wires,
though the stage had kept them: the router itself had ripped them up, and
could not meet the rule again against the kept wiring. Commit bb4b5bf takes
the rule off every net before routing (the wires keep the spacing they were
routed with), and routes the whole design again on the same guides when the
incremental route still ends with violations.

4. Final stage and sign-off on the router's database (r4n)
==========================================================

So that the new grid could be judged while the ECO ran, the router's
database of r4 (5_3_fillcell.odb) was copied into a work folder of its own,
build/flow_g_r, as 5_route.odb, with the synthesis and floorplan files that
the final stage reads, and the final stage and GDS were made there by the
ORFS targets ``do-finish do-gds``. Two sign-off runs read it, without
``--record``, since the ECO had not finished and the run was not whole:

.. code-block:: text

   signoff run signoff/vsu.toml -D flow=build/flow_g_r --only power,ir,grid -j 2
   PASS  grid         7 of 7 items passed, 103 s
   PASS  power        4 of 4 items passed, 452 s
   FAIL  ir           2 of 3 items passed, 593 s
           fail pending/*: nothing fails under the pending row vsu:ir: remove the row
   drop/VSS  1.5383 % (at most 2), 10.8 mV at pair_pipe/u_trans_store/g_bank[1].u_regfile/u_macro (206.562, 55.44)
   drop/VDD  1.7556 % (at most 2), 12.3 mV at pair_pipe/u_trans_store/g_bank[0].u_regfile/u_macro (206.562, 35.424)
   figures: power_mw=112.89

   signoff run signoff/vsu.toml -D flow=build/flow_g_r --only slack,clocks,electrical -j 2
   setup/func/SS  -0.026375 ns, 39 of 27672 endpoints miss, by 0.2891 ns in all
   hold/func/FF   -0.012151 ns, 61 of 27661 endpoints miss, by 0.1756 ns in all
   port_skew/func/SS/core_clk  0.099647 ns (at most 0.0476), 69 of 499 port registers over
   slew/func/SS   93 pins over; worst pair_pipe/u_axis/u_gate_a3/icg/ENA 0.4934 ns (at most 0.32)
   port_buffers   8 ports meet logic with no buffer or pad between
   SIGNOFF PARTIAL vsu (not signed off): 0 passed; open: slack, clocks, electrical

Static drop now meets its limit on both rails, so the pending row for it is
removed. Timing, clock spread and slew are as in r3n, since the grid changed
nothing that they depend on. The other checks (DRC above all, since the
grid's vias changed) were not run on this database.

The sign-off figures are estimates where they rest on the macros' typical
timing views and on their locked powers, as sign-off notes. The ECO stage's
fifth attempt, its final stage and the whole sign-off run on it are run r4e
(runs/r4e_eco_signoff.rst).
