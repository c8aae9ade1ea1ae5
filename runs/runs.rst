=====================================================
Ovar-VSU runs
=====================================================

1. Table
========

The table below lists every run of the flow and of the sign-off tool that
decided something. Setup figures are at SS (0.63 V, 100 C) with 5% OCV and
30 ps uncertainty, with ideal clocks and placement parasitics unless the
stage says otherwise. Hold is not judged before the clock tree, and from the
tree on clocks are propagated. Area is the
standard-cell area without the 10,441 um2 of macros.

=====  ================  ==================  ========  ==========  ========  ========  =======  ===========  ===============
Run    RTL               Stage reached       WNS (ps)  TNS (ps)    Hold      Overflow  DRC      Cells        Area (um2)
=====  ================  ==================  ========  ==========  ========  ========  =======  ===========  ===============
b1     0b408c3           bench, mutants      n/a       n/a         n/a       n/a       n/a      n/a          n/a
s1     before f428345    synthesis           n/a       n/a         n/a       n/a       n/a      95,039       11,643
p1     before f428345    global route        -132.1    -9,988      not run   0         n/a      98,047       13,456
s2     c25f782           synthesis           n/a       n/a         n/a       n/a       n/a      97,000       12,160
p3     c25f782           placement           -75.3     -167.3      not run   not run   n/a      95,639       13,507
p4     92aea48           placement           -67.1     -438.9      not run   not run   n/a      96,154       13,516
p5a    92aea48           placement repair    -288.7    n/a         not run   not run   n/a      n/a          n/a
p5     92aea48           placement           -3.0      -12.6       not run   not run   n/a      96,154       13,534
c1     92aea48           clock tree          -110.6    -1,997      +6.1      not run   n/a      112,458      15,059
r1     92aea48           detailed route      -116.8    n/a         n/a       0         32,155   n/a          n/a
p6     856541e           placement           -8.9      -12.3       not run   not run   n/a      96,221       13,521
c2     856541e           clock tree          -13.3     n/a         -101.6    not run   n/a      107,073      14,644
c3     856541e           clock tree          -13.3     -38.2       +3.8      not run   n/a      108,454      14,744
r2     856541e           detailed route      n/a       n/a         n/a       0         32,272   n/a          n/a
r3s    856541e           global route        n/a       n/a         n/a       0         n/a      n/a          n/a
r3b    856541e           global route        n/a       n/a         n/a       0         n/a      n/a          n/a
r3     856541e           detailed route      -24.6     -329.5      -18.7     0         0        n/a          n/a
r3n    856541e           final, sign-off     -24.6     -329.5      -18.5     0         0        108,441      14,744
r4     856541e           ECO (stopped)       -26.4     -290.5      -12.1     0         0        n/a          n/a
r4n    856541e           part sign-off       -26.4     -289.1      -12.2     0         0        n/a          n/a
r4e    856541e           whole sign-off      -11.5     -21.6       +3.4      0         0        109,374      14,849
c4     856541e           clock tree          -23.9     n/a         +5.9      not run   n/a      n/a          n/a
r5     856541e           part sign-off       -26.2     -191.2      met       0         773      n/a          n/a
g1     856541e           global route        -34.7     -279.0      +7.1      not read  n/a      n/a          n/a
r6     856541e           whole sign-off      -24.0     -171.7      +1.0      0         611      109,212      14,805
s3     260c7dc           synthesis           n/a       n/a         n/a       n/a       n/a      80,679       10,419
c5     260c7dc           clock tree          -53.1     n/a         +0.5      not run   n/a      n/a          n/a
p7     f839ff6           placement           +0.9      0           not run   not run   n/a      79,834       11,404
c6     f839ff6           clock tree          -3.6      n/a         +7.8      not run   n/a      n/a          n/a
b2     07a09e1           bench, mutants      n/a       n/a         n/a       n/a       n/a      n/a          n/a
r7     f839ff6           ECO, sign-off       -18.3     -25.2       +0.9      0         467      91,747       12,587
c7     f839ff6           clock tree          +24.9     n/a         +7.7      not run   n/a      n/a          n/a
c8     f839ff6           clock tree          +24.6     n/a         +5.6      0         n/a      86,499       n/a
r8a    f839ff6           ECO, sign-off       +11.9     0           -7.9      0         0        n/a          12,271
r8     f839ff6           whole sign-off      +11.9     0           -2.9      0         0        87,418       12,271
rb1    r8 netlist        detailed route, B   +14.6     n/a         +5.4      0         0        n/a          n/a
r9     f839ff6           ECO stage           +0.1      0           -20.1     0         0        n/a          n/a
r9b    f839ff6           whole sign-off      -10.6     -91.0       -0.02     0         0        87,298       12,263
r9c    f839ff6           whole sign-off      +8.3      0           -0.02     0         0        n/a          n/a
r9d    f839ff6           finish step         >= +3.0   n/a         +2.25     n/a       n/a      n/a          n/a
r9e    f839ff6           ECO settle (stop)   n/a       n/a         n/a       n/a       686      n/a          n/a
r9f    f839ff6           ECO settle (stop)   n/a       n/a         n/a       n/a       676      n/a          n/a
r9g    f839ff6           ECO settle (stop)   n/a       n/a         n/a       n/a       23,674   n/a          n/a
r10    f839ff6           ECO stage (stop)    -24.7     -289.0      -4.7      0         0        n/a          n/a
r10b   f839ff6           whole sign-off      +12.6     0           +1.4      0         0        87,301       12,263
r11    f839ff6           ECO stage (stop)    +11.7     0           -5.5      0         0        n/a          n/a
r11t   f839ff6           whole sign-off      +12.8     0           +3.6      0         0        87,298       12,263
rb2    r10b netlist      detailed route, B   n/a       n/a         n/a       0         0        n/a          n/a
r12    f839ff6           whole sign-off      +12.8     0           +3.6      0         0        87,298       12,263
r12b   r11t netlist      whole sign-off, B   +11.4     0           +3.3      0         0        86,694       12,108
r13    r11t netlist      whole sign-off, B   +12.8     0           +0.9      0         0        87,390       12,159
s4     before 429c458    synthesis           n/a       n/a         n/a       n/a       n/a      90,977       11,707
p8     before 429c458    placement           -157.8    -6,559      not run   not run   n/a      96,012       13,253
c9     before 429c458    clock tree          +2.4      0           +7.9      not run   n/a      103,221      14,119
s5     429c458           synthesis           n/a       n/a         n/a       n/a       n/a      93,141       12,020
b3     429c458           bench, mutants      n/a       n/a         n/a       n/a       n/a      n/a          n/a
r14    ad05dac           ECO stage (crash)   +24.6     n/a         +8.0      0         0        94,628       n/a
r15    67ab0ce           ECO stage           -261.8    -10,748     -135.3    0         0        n/a          n/a
r16    8600b99           global route        -110.6    -3,208      -67.8     0         n/a      n/a          n/a
g2     r14, r16 trees    global route        -22.1     -159        -15.3     0         n/a      n/a          n/a
r17    6fb0064           global route        -82.3     -846        -24.7     0         n/a      n/a          n/a
r18    6495d77           sign-off (FAIL)     +12.3     0           +2.7      0         0        99,904       n/a
b4     f0d8c62           bench, mutants      n/a       n/a         n/a       n/a       n/a      n/a          n/a
r19    400b047           sign-off (OPEN)     +10.2     0           +5.1      0         0        103,514      14,369
rb3    r19 netlist       detailed route, B   -35.6     -380        -4.0      0         stop     n/a          n/a
b5     83e2ef8           bench, mutants      n/a       n/a         n/a       n/a       n/a      n/a          n/a
r20    f0d0130           sign-off (PASS)     +11.9     0           +1.8      0         0        103,531      14,358
rb4    r20 netlist       detailed route, B   +4.3      0           -5.6      0         0        n/a          n/a
rb5    r20 netlist       sign-off (PASS), B  +10.5     0           +6.3      0         0        102,870      14,186
=====  ================  ==================  ========  ==========  ========  ========  =======  ===========  ===============

Cell counts include the 13 macros. The placed counts include the scan swap
and the placement repair buffers, and leave out the 6,237 taps (p4 onward,
counted by checks/vt_share.tcl). Run p5a was stopped after the resize step,
and its WNS is the repair's own figure with ``scan_en`` timed. The DRC
figure of r1 and r2 is the detailed router's violation count after its
first pass, and the WNS of r1 is at global routing. Runs p6, c2, c3 and r2
were made in a separate work folder at 6 threads, r2's detailed routing at
8. Runs r3s, r3b and r3 start from c3's database with the layer settings of
runs/r3_route_eco.rst; r3's figures are the flow's extraction of the routed
database, at 12 threads, and its DRC figure is the router's. Run r3n is the
final stage and the whole sign-off run on r3's routed database without the
ECO; its figures are sign-off's (setup at SS, hold at FF), and its cell
count is that of checks/vt_share.tcl (taps and fill left out). Its DRC
column is the router's count; sign-off's deck passed on the 80 windows it
drew (runs/signoff_r3n.rst). Run r4 is ``make signoff`` from an empty work
folder with the repaired power grid; its figures are the ECO stage's own
extraction of the routed database, before repair, at both corners. Run r4n
is the final stage on r4's routed database without the ECO, with sign-off's
power, ir, grid, slack, clocks and electrical checks only
(runs/r4_make_signoff.rst). Run r4e is the ECO stage on r4's routed database, the final stage and the
whole sign-off run; its figures are sign-off's, its cell count that of
checks/vt_share.tcl, and its DRC column the router's and sign-off's
(runs/r4e_eco_signoff.rst). Run c4 is the clock tree stage, in a work folder
of its own, with the port registers' leaves moved near the mean latency; its
synthesis and placement are byte for byte r4's (runs/c4_port_clock.rst).
Run r5 is ``make signoff`` on c4's tree: routing, the ECO stage, the final
stage and the sign-off run, whose checks were read before it ended; its
figures are sign-off's, and its DRC column the count at which the ECO's
incremental and full routes both stalled (runs/c4_port_clock.rst, section
5). Run g1 is a setup repair on global routing parasitics, tried on
c4's tree at 4 threads; its figures are on those parasitics, after
legalisation (runs/g1_grt_repair.rst). Run r6 is ``make signoff`` in a clean
clone of commit 96522d2 from an empty work folder, in one call; its figures
are sign-off's, its cell count that of checks/vt_share.tcl, and its DRC
column the router's count after the ECO stage, which sign-off's routing and
DRC checks did not report (runs/r6_make_signoff.rst). Runs s3 to c6 are at
LANES = 4 (runs/s3_lanes_four.rst, runs/p7_lanes_four.rst). Run c5 was
stopped in detailed routing; runs p7 and c6 are one ``make route`` in a new
work folder at 8 threads, and their figures are the flow's. Run r7 is ``make signoff`` from an
empty work folder at LANES = 4; its timing figures are the ECO stage's own
extraction after repair, its cell count and area those of
checks/vt_share.tcl and checks/utilization.tcl on the final database, and
its DRC column the router's count after the ECO stage
(runs/r7_lanes_four_signoff.rst). Runs c7 and c8 are the clock tree stage
with SLVT clock gates, tree buffers and setup repair, c8 also with the scan
chains grouped by clock gate; their figures are the flow's, and c8's
overflow is that of its global route (runs/c8_gates_vt_scan.rst).
Runs r8a and r8 continue c8 through routing, the ECO stage and sign-off;
r8a is the sign-off run before the finish step's Vt swaps, r8 the one after
them. Their timing figures are sign-off's (setup at SS, hold at FF), the DRC
column the router's count after the ECO stage, the cells those of
checks/vt_share.tcl and the area sign-off's cell area
(runs/r8_make_signoff.rst). Run rb1 is revision B's flow from r8's netlist
through detailed routing, with the flow's figures at the tree, the overflow
of its global route (705,323 um of wire) and the router's count after 7
passes; its floorplan starts at 55.05%. Its ECO stage has not run.
Run r9 is ``make signoff`` from a clean checkout at d30f2f2. It stopped in
the finish step, so its figures are the ECO stage's, read once for each
corner. Run r9b reran the ECO stage with a full route, the finish step and
sign-off in r9's work folder at 8916c58, and its figures are sign-off's.
Run r9c redid the finish step with setup swaps and sign-off at 572a469
(runs/r9_make_signoff.rst).
Runs r9d to r9g are trials on r9b's ECO database, each in a session of its
own (runs/r10_make_signoff.rst, section 1). Run r9d is the finish step with
the RVT views of every logic family loaded (commit 5cd0d91's settings); its
figures are the step's own, read once for each corner, and its setup column
says that no endpoint lay under the step's 3 ps margin. Runs r9e and r9f
put buffers after the full route and routed the changed nets alone against
the kept wiring; both stopped at DRT-1231, and their DRC column is the
router's count after its second pass. Run r9g placed the same repeaters as
r9f and routed every signal wire again on the kept guides; it was stopped
after the router's first pass to free the machine for run r10, and its DRC
column is the count after that pass (r9b's full route had 23,747 there).
Run r10 is ``make signoff-reva`` from a clean checkout at 710a9fa. It
stopped in the ECO stage's settling round, so its figures are the ECO
stage's after its full route. Run r10b ran the round in a session of its
own (eco_settle.tcl of 615a011) on r10's ECO database, then the finish
step, the own scripts and the whole sign-off run in r10's work folder; its
figures are sign-off's, its cell count that of checks/vt_share.tcl, and its
DRC column the router's count after the round (runs/r10_make_signoff.rst).
Run r11 is ``make signoff-reva`` from a clean checkout at 167ddc0. It gave
r10b's figures up to the end of the ECO stage's settling round, and then the
kernel stopped the ECO session for want of memory, so it has no verdict.
Run r11t is the ECO stage of commit 20a3f56 (the route on the kept guides),
the finish step and the whole sign-off run on r11's route-stage database, in
a work folder of its own; its figures are sign-off's, and a second sign-off
run on its final database at 0213697 recorded them in runs/signoff.csv. Run rb2 is revision
B's flow in the main work folder from r10b's final netlist through detailed
routing, with the router's count (runs/r11_make_signoff.rst).
Run r12 is ``make signoff`` from a clean checkout at 2c96623, both
revisions in one call. Row r12 is revision A, whose final database equals
r11t's, and row r12b revision B from the frozen netlist. Both rows give
sign-off's figures and the cell counts of checks/vt_share.tcl
(runs/r12_make_signoff.rst).
Run r13 is revision B alone from the frozen netlist at 0866a7f, with the
leaf buffers moved to their registers after the tree and the settling round
in two rounds, in an empty work folder; its figures are sign-off's and its
cell count that of checks/vt_share.tcl (runs/r13_revb_closure.rst).
Runs s4, p8 and c9 are the synthesis, placement and clock tree of the
full-width exponent with generic products, from a working tree before
429c458, and run s5 the synthesis of 429c458 with its carry-save products.
Their cell counts and areas are read from the stage's database with the
taps left out, and p8's figures are the placement repair's own
(runs/s4_exponent_width.rst).
Run r14 is ``make signoff-reva`` in a clean clone at ad05dac, the first
layout of the full-width exponent. Its WNS, hold and cell count are the
clock tree stage's (logic cells, taps and fill left out), and its overflow
and DRC columns the global and detailed routers'. Its ECO stage stopped with
a crash of the timer (runs/r14_reva.rst). Run r15 is the same target at
67ab0ce; its figures are the ECO stage's extraction of the routed database
at both corners, before repair. Run r16 moves the tree's far taps and was
stopped after global routing; its figures and g2's are on global-route
parasitics, g2's from its chosen trial (runs/g2_grt_detours.rst), as are
r17's (the layer hook missing). Run r18 went from r16's tree to sign-off
(runs/r18_reva.rst): its figures are the whole sign-off run's, which failed
crossings in shift mode (global route: -22.6 ps, hold -9.9 ps).
Run b4 is the bench of the cases of 1de3a15 on the RTL of f0d8c62 and on
that of 4641d6f, and the coverage and mutant checks on f0d8c62
(runs/b4_bench_radius.rst).
Run r19 is ``make signoff-reva`` from an empty work folder, the first layout
of the RTL of f0d8c62 (runs/r19_reva.rst). Its figures are the whole
sign-off run's, which gave SIGNOFF OPEN with the die area open; its cell
count is checks/vt_share.tcl's on the final database (taps and fill left
out). Run rb3 is revision B from r19's frozen netlist, with its
figures on global-route parasitics. Its detailed route stopped at a west pin
that r19 had placed on revision B's die edge (runs/r19_reva.rst, section 6).
Run b5 is the bench of the cases of 5330936 on the RTL of 83e2ef8 and on
that of 9b55c78, and the coverage and mutant checks on 83e2ef8
(runs/b5_bench_determinant.rst).
Run r20 is ``make signoff-reva`` from an empty work folder, the layout of
the RTL of 83e2ef8 (runs/r20_reva.rst). Its figures are the whole sign-off
run's, which gave SIGNOFF PASS. Its hold figure is the run's worst, from
``scan_en`` in shift mode at FF (+5.2 ps in mode func), and its cell count
is checks/vt_share.tcl's on the final database. Run rb4 is revision B from
r20's frozen netlist, in the same clone. Its figures are the ECO stage's
extraction of its routed database before repair (global route: -21.7 ps,
TNS -157 ps, hold -2.0 ps). The run was cut off during the ECO stage's
route.
Run rb5 is revision B from r20's frozen netlist again, from an empty
work folder at c7036f2 (runs/rb5_revb.rst). Its figures are the whole
sign-off run's, which gave SIGNOFF PASS, and its cell count is
checks/vt_share.tcl's on the final database.

2. Records
==========

* b1_bench_first.rst: first bench, coverage and mutants, and the answers to
  the survivors.
* b2_bench_lanes_four.rst: the bench's lane count from the package, the
  mutant survivors at LANES = 4, and the run that covers pair spacing.
* s1_synthesis_sizing.rst: first synthesis, the cell count by unit, and the
  choice of LANES.
* p1_placement_timing.rst: first placements, the fan-out fix in the pair
  pipeline, and the reset gates at the port edges.
* p5_placement_repair.rst: setup repair at placement, and ``scan_en`` out of
  the flow's functional repair.
* c1_clock_tree.rst: the first clock tree, its skew between gated and
  ungated flops, and the hold buffers that it cost.
* r1_route_stopped.rst: global routing of c1, and its detailed routing,
  stopped in the second pass.
* r3_route_eco.rst: global routing with layer adjustments, the detailed
  routing of c3 to the end, the fillers, and the three attempts of the ECO
  stage.
* signoff_r3n.rst: the first whole sign-off run, on r3's routed database,
  and the own scripts on it.
* c8_gates_vt_scan.rst: SLVT clock gates and tree buffers, the Vt plan,
  hold buffers by cause, and the scan order by clock gate.
* r8_make_signoff.rst: routing, the three attempts of the reworked ECO
  stage, the Vt swaps of the finish step, and the sign-off of LANES = 4.
* r13_revb_closure.rst: revision B's clock slew miss traced to leaf
  buffers far from their registers, the slow wires of its crowded global
  route, the settling round in two rounds, and its whole sign-off run.
* b3_bench_exponent.rst: the exponent tiles of the random case, their
  failures on the frozen RTL, and the mutant of the product join.
* b4_bench_radius.rst: the random case's tiles of splats wider than 512
  pixels, their failures on the RTL before f0d8c62, and the borrow tile
  for the mutant of the final sum.
* r14_reva.rst: revision A's layout of the full-width exponent, and the
  timer's crash on a second reference-pin input delay of ``scan_en``.
* r18_reva.rst: revision A of the full-width exponent from r16's tree to
  sign-off, the settling round cut to one, and the crossings of shift mode.
* r19_reva.rst: revision A of the mended radius from an empty work folder
  to SIGNOFF OPEN, with the flow's changes for r18's drop, clock slew and
  port-register misses.
* r20_reva.rst: revision A of the mended determinant from an empty work
  folder to SIGNOFF PASS, the frozen netlist and revision A's views.
* rb5_revb.rst: revision B of r20's frozen netlist from an empty work
  folder to SIGNOFF PASS, its pin check and revision B's views.
* b5_bench_determinant.rst: the random case's needles whose determinant
  the RTL before 83e2ef8 got wrong, their failures on it, and the occluded
  needles for the mutant of the sticky bit.
* g2_grt_detours.rst: the routed tree's late leaves traced to detoured
  routes, the tap moves of r16, and the global-routing trials behind the
  present layer shares.
* s4_exponent_width.rst: the exponent's terms at full width, the products
  of the generic mapping against carry-save products, and the outline.
* r12_make_signoff.rst: ``make signoff`` of both revisions from a clean
  checkout in one call, its stage times, and revision B's slow wires after
  the ECO route.
* r11_make_signoff.rst: the run stopped for want of memory, the ECO
  stage's route on the kept guides (r11t), and revision B's first route
  from r10b's netlist (rb2).
* r10_make_signoff.rst: the causes of r9c's two misses, the RVT views for
  the finish step's hold swaps, the settling rounds tried after the ECO
  route, and ``make signoff-reva`` from a clean checkout.
* r9_make_signoff.rst: the causes of r8's three misses, ``make signoff``
  from a clean checkout, the ECO route with kept clock wires, and setup by
  Vt swaps in the finish step.
* r4_make_signoff.rst: the power grid repair and its static drop,
  ``make signoff`` from an empty work folder to routing, the ECO stage's
  stops at pins without access, and the checks on the router's database.
* r4e_eco_signoff.rst: the ECO stage converged on r4's routed database,
  the whole sign-off run on it, and the own scripts.
* c4_port_clock.rst: the port registers' clock spread of r4n, its cause
  in the tree, and the leaf moves after the tree.
* g1_grt_repair.rst: setup repair on global routing parasitics, and the
  causes of the last setup misses.
* r6_make_signoff.rst: ``make signoff`` from a clean checkout in one call,
  the ECO stage's stalled route, the whole sign-off run and the own
  scripts.
* r7_lanes_four_signoff.rst: ``make signoff`` at LANES = 4, the ECO
  stage's stalled route and the sign-off run.
* c2_clock_tree_sram.rst: the output-queue gate change, the SRAM clock taps,
  the hold repair that stopped on scan shift paths, run c3 with a hold
  pass of its own, and the routing of c3 (r2), stopped in the second pass.
