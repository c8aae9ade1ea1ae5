=====================================================
Run r8: LANES = 4 through the ECO stage and sign-off
=====================================================

1. Run
======

Run r8 is the flow of commits 581cd0a to 452a807 in one work folder, built
stage by stage with make (``make place``, ``make cts``, ``make route``, then
``make signoff``). Every stage is stamped by the content of its inputs, so
the stamps show that each database is what ``make signoff`` builds from an
empty folder at 452a807, but the run was not one call. Its tree stage is run
c8 (runs/c8_gates_vt_scan.rst). The flow ran at 8 threads and the router and
the ECO stage at 12.

=================  ==========  =============================================
Stage              Elapsed     Result
=================  ==========  =============================================
Placement          12 min      setup +1.1 ps at SS, ideal clocks
Clock tree         5 min       setup +24.6 ps, hold +5.6 ps
Global route       2 min       no overflow, 661,580 um
Detailed route     41 min      0 violations after 11 passes
ECO stage          55 min      0 violations, see section 2
Finish and GDS     15 min      Vt swaps, see section 3
Sign-off           about 25    see section 4
=================  ==========  =============================================

2. ECO stage
============

The routed extraction read setup at -13.3 ps and hold at -42.3 ps. The worst
setup path ran through a NAND2x1 that drove 24 fF at 340 ps of slew, and the
worst hold paths sat behind a leaf buffer that the tree had fed over a 60 um
wire. Three attempts were made.

The first attempt kept commit 581cd0a's stage. Its setup repair found only
two endpoints under the 10 ps margin, because the resizer had no parasitics
for the nets that the slew repair had changed (EST-0027) and took them as
bare pins. Its incremental route then stopped twice at pins without access
points (DRT-1231) at untouched flops, as r4 to r7 had, and it was stopped.
The stage now reads placement estimates as the source for changed nets, with
the routed extraction read again over them, and routes every signal net
again after pin access and a new global route (commits 20df94a and
e0795ac). The second attempt took global routing estimates as that source
and stopped with RSZ-0074, since the global router leaves routed nets partly
unrouted. The third attempt ran to its end:

.. code-block:: text

   eco routed: worst setup -13.3 ps, setup TNS -141.0 ps, worst hold -42.3 ps
   [INFO RSZ-0038] Inserted 48 buffers in 47 nets.
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   hold_causes eco stage: 845 buffers; macro 0, scan_across 195, scan_within 421, input_port 1, functional 228, output_port 0, other 0
   eco: the wires of all 87144 routed nets removed
   [INFO DRT-0199]   Number of violations = 0.
   eco: routing ended with 0 violations
   eco after repair: worst setup 11.9 ps, setup TNS 0.0 ps, worst hold -5.8 ps

The full route took 34 minutes and ended with no router violation and no
antenna violation. The routing moved clock wires, so hold fell from the
repair's margin to -5.8 ps. The hold repair's own line reads 89 buffers,
while flow/scripts/hold_causes.tcl counts 845 buffers that are new since the
slew repair. The two counts were not reconciled.

3. Sign-off of the ECO stage's database, and the Vt swaps
==========================================================

The first sign-off run (r8a, on the final stage without Vt swaps) gave:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
   OPEN  slack        40 of 42 items passed
   FAIL  clocks       15 of 16 items passed
   SIGNOFF FAIL vsu (not signed off): 25 passed; failed: clocks, electrical; open: slack

Setup was met at +11.9 ps at SS. Hold missed by 7.9 ps at FF on five
endpoints, slew by up to 4.7 ps on five pins, and port skew by 2.3 ps on one
register. Each fix by buffering would route the design again. The finish
step now runs flow/scripts/vt_hold.tcl before ORFS writes the final
database. It extracts the filled database in a session of its own, swaps
the buffers in front of a hold miss, the cell ahead of them and the
launching flop one flavour slower (SLVT to LVT, LVT to RVT) while their
setup slack stays above 30 ps, and swaps a driver that breaks the slew
limit one flavour faster. The flavours share footprint and pins, so nothing
is placed or routed again.

.. code-block:: text

   vt_hold round 1: 11 endpoints below 3.0 ps of hold, worst -5.8 ps
   vt_hold round 1: 24 buffers one flavour slower
   vt_hold round 2: 5 endpoints below 3.0 ps of hold, worst -1.0 ps
   vt_hold: core_clk mean latency 402.7 ps, earliest port register 18.0 ps before it
   vt_hold: 24 hold swaps, 1 drivers one flavour faster for slew, 0 leaf buffers one flavour slower

The count of 24 includes the inverters and flops swapped beside the buffers.
The port-register step found no register early, because its own set of port
registers, taken from the fan-out of the data ports, does not hold the one
that sign-off names (section 4).

4. Sign-off
===========

The whole sign-off run on the final database, with ``--record``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 5 pins over; worst bucket_store/_14327_/A 0.3237 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.002892 ns (at least 0), splat_in/stage_bucket[0][19]$_DFF_P_/QN to splat_in/stage_bucket[0][24]$_DFF_P_/D; 1 of 25500 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.049862 ns (at most 0.0476), pair_pipe/u_axis/a1_dy_operand[15]$_DFF_P_/CLK at 0.3285, mean 0.3783; 1 of 500 port registers over

The verdict was ``SIGNOFF FAIL vsu (not signed off): 25 passed; failed:
clocks, electrical; open: slack``. Every other check passed, among them
routing, DRC (on 69 of 345 windows), LVS, equivalence, gate-level simulation
on both netlists, IR drop (VDD 1.30%, VSS 1.27%), power (104.9 mW on the
workload at TT), the bench, coverage, mutants and both goals (pair rate 97,
die area 33,073 um2 against 33,250). Setup at SS is met at +11.9 ps. The
three misses now stand in signoff/pending with these figures.

The routed and repaired design, cells coloured by unit and fill left out
(``make layout-image IMAGE_STAGE=6_final``):

.. image:: img/vsu_6_final.png

The three worst setup paths at SS and hold paths at FF in mode func, from
sign-off's reports:

.. code-block:: text

   setup  +11.9 ps  g_lane[3].u_lane/a3_dx_magnitude[2] -> g_lane[3].u_lane/p1_cross_low[19]
   setup  +13.4 ps  g_lane[3].u_lane/a3_dx_magnitude[2] -> g_lane[3].u_lane/p1_cross_low[18]
   setup  +14.2 ps  g_lane[3].u_lane/a3_dx_magnitude[2] -> g_lane[3].u_lane/p1_cross_low[20]
   hold   -2.9 ps   splat_in/stage_bucket[0][19] -> splat_in/stage_bucket[0][24]
   hold   +0.1 ps   splat_in/stage_bucket[0][36] -> bucket_store/lookup_select[59]
   hold   +3.2 ps   splat_in/stage_bucket[0][38] -> bucket_store/lookup_select[47]

The slew misses sit on one net. A wire buffer at x = 115 um (wire16957,
BUFx16f in SLVT) drives ten loads at x = 189 to 200 um, and the 80 um wire
sets the slew at the far end. Only a repeater mends it, which needs new
wires. The remaining hold miss is a flop, an inverter and a flop, whose
capturing leaf buffer is fed over a wire that takes 69 ps at FF. The early
port register is an axis register under the a1 clock gate.

The table compares the runs at sign-off.

===========================  ==============  ==============  ==============
Figure                       r7 (ECO only)   r8a             r8
===========================  ==============  ==============  ==============
Setup at SS (ps)             -18.3           +11.9           +11.9
Hold at FF (ps)              +0.9            -7.9            -2.9
Slew pins over               not judged      5               5 (FF only)
Port registers over          not judged      1               1
Router violations (ECO)      467             0               0
Cells (vt_share.tcl)         91,747          n/a             87,418
SLVT share                   0%              n/a             2.23%
Power (mW)                   not judged      104.9           104.9
IR drop VDD, VSS             not judged      1.30%, 1.27%    1.30%, 1.27%
===========================  ==============  ==============  ==============

Figures of r7 are the ECO stage's own extraction, since r7 has no sign-off
result. The recorded figures of r8 are in runs/signoff.csv.

5. Not done
===========

``make signoff`` was not run as one call from an empty folder. After the
run, vt_hold.tcl was tidied (its buffer walk built on its driver lookup, and
its log line names cells, not buffers). Run again on r8's filled database it
made the same 24 swaps and reached the same -1.0 ps. The stamp of the
finish step no longer matches r8's, so ``make`` runs that step again.

After the swaps the script's own ``report_worst_slack -max`` reads -482.9 ps,
while ``report_checks -path_delay max -slack_max 0`` in the same session
finds no path and sign-off reads +11.9 ps. The cause of that figure was not
found. The slew
and hold misses need a repeater and hold buffers, and so another ECO round
with routing. The port-register step of vt_hold.tcl does not find the
register that sign-off names, since the two sets of port registers differ.
