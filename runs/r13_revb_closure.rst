=========================================================
Run r13: revision B with leaf moves and halfway repeaters
=========================================================

1. Run
======

Run r13 rebuilt revision B from the frozen netlist at commit 0866a7f, in an
empty work folder on the 15-core machine, to mend the two misses of run r12
(signoff/pending). Revision A was built only to global placement, which
revision B's pin table reads, and to global routing; its detailed route, ECO
and sign-off were not run, since its flow is unchanged and r12 had rebuilt
its signed-off database exactly.

2. Clock slew at the registers
==============================

In r12, 10 flops of ``pair_pipe/u_axis`` missed the 60 ps clock slew limit
at TT, at up to 73.2 ps. They are the 10 registers of the leaf net
``clknet_3_3_0_pair_pipe/u_axis/clk_p1``. Its buffer stood at (93.7, 33.3)
next to the tree's dummy load, and its registers at x = 131 to 158 um and
y = 54 to 60 um, 83 um away along x and y. The tree builder places the leaf
buffers of the gated subtrees at the taps of its H-tree, not at their
registers. Revision A has the same pattern, but its farthest leaf stands
53 um away.

From this run, revision B's tree stage moves a leaf buffer that stands more
than 40 um from the centre of its registers to that centre, with the dummy
loads on its net, before the repairs after the tree (flow/revb/cts_post.tcl).
Four leaves moved:

.. code-block:: text

   Clock tree: leaf clkbuf_3_0_0_pair_pipe\/u_axis\/clk_p1 moved 71.2 um to the centre of its 11 registers, with 1 dummy loads
   Clock tree: leaf clkbuf_3_3_0_pair_pipe\/u_axis\/clk_p1 moved 82.7 um to the centre of its 10 registers, with 1 dummy loads
   Clock tree: leaf clkbuf_4_8_0_pair_pipe\/u_axis\/clk_r1 moved 51.6 um to the centre of its 10 registers, with 1 dummy loads
   Clock tree: leaf clkbuf_4_11_0_pair_pipe\/u_axis\/clk_r1 moved 43.1 um to the centre of its 13 registers, with 0 dummy loads

The table below gives the worst flop clock slew at TT on the tree stage's
database with placement estimates (a probe session with the TT views; the
platform's wire estimate reads higher than the routed extraction).

==============================  ===========  ==========  ===========
Database                        Revision A   Revision B  Revision B
                                             (r12 tree)  (r13 tree)
==============================  ===========  ==========  ===========
Worst flop clock slew, TT       64.1 ps      101.6 ps    51.8 ps
Setup after the tree            n/a          +24.0 ps    +19.6 ps
Hold after the tree             n/a          +6.0 ps     +6.0 ps
==============================  ===========  ==========  ===========

3. Slow wires after routing
===========================

The route stage ended with 0 violations in 53 min 45 s (29.2 GB), and its
extraction read setup -459.8 ps with 767 slew and capacitance misses. On
the same database, global-route guides and the routed wires of the slowest
nets run 3 to 4 times their pins' half-perimeter:

.. code-block:: text

   net        fanout  hpwl (um)  wire (um)  worst load slew (ps)
   net9580        5       94.1      413.9   1014.9
   net9317       13       95.7      388.4    984.9
   net8790        4       56.2      272.1    928.5
   net6462       10      132.6      389.5    805.0
   net16741       2      123.2      278.3    802.7

Global routing needed 28 of its 30 extra rip-up iterations to clear
overflow, against 12 for revision A, and ended with 711,812 um of wire
(661,240 um for revision A). Its congestion reports place the overflow at
x = 118 to 121 um, y = 95 to 104 um, on the read-data nets of the depth
store's SRAM (``depth_in/ram_rdata``). Whether each detoured net crosses that region
was not traced; section 4 gives where their drivers lie. The ECO stage and the
settling round buffer them, but the root cause, the crowding at the SRAM's
pins, is not removed in this run.

4. ECO stage and settling round
===============================

The ECO stage buffered the 16 unbuffered ``cfg_rdata`` ports, then repaired
slew (100 buffers, 26 cells resized), setup (20 buffers, 174 cells resized,
141 of them Vt swaps) and hold (528 buffers) on the routed extraction, and
routed every signal wire again on the kept guides, with 0 violations. It
left setup at -256.3 ps and hold at +4.8 ps, with 49 nets whose far pins
missed the slew limit.

The settling round now places each repeater halfway from the net's driver
to the centre of the loads that miss, where r12 placed it at that centre.
It judges the slew again after its own route, and runs a second round while
any input pin misses, two rounds at most (``ECO_SETTLE_ROUNDS``). The
drivers of 41 of the 49 nets lie within x = 80 to 120 um and y = 75 to
121 um, around the crowded region of section 3.

.. code-block:: text

   eco settle: round 1
   eco settle: 49 nets with input pins over the slew limit
   eco settle: routing ended with 0 violations
   eco after settling round 1: worst setup 6.3 ps, setup TNS 0.0 ps, worst hold 2.0 ps
   bucket_store/_15137_/B                320.00  327.54   -7.54 (VIOLATED)
   place8669/A                           320.00  321.90   -1.90 (VIOLATED)
   place8668/A                           320.00  321.87   -1.87 (VIOLATED)
   eco settle: round 2
   eco settle: 2 nets with input pins over the slew limit
   eco settle: routing ended with 0 violations
   eco after settling round 2: worst setup 6.0 ps, setup TNS 0.0 ps, worst hold 3.2 ps
   eco settle: 51 repeaters in 2 rounds; 0 nets still with input pins over the slew limit
   vt_hold: 0 setup swaps, 0 hold swaps, 0 drivers one flavour faster for slew, 0 leaf buffers one flavour slower

The two nets of the second round (net9292 and net9167) were not among the
first round's 49. They missed only after the first round's route, and run
about 78 um from driver to loads along one row. The first round's 49
repeaters all met the limit at their inputs.

.. table:: Revision B's stage times in r13 (from the work folder's stamps)

   ==================  =========  ====================================
   Stage               Minutes    Note
   ==================  =========  ====================================
   clock tree          4          4 leaf buffers moved
   global route        10         28 extra rip-up iterations
   detailed route      54         29.2 GB peak
   ECO stage           60         one full route on kept guides
   settling round      109        two rounds, one full route each
   finish and GDS      5          no swap
   ==================  =========  ====================================

5. Sign-off
===========

The own scripts passed on revision B's final database: scan shift through
16 chains, SLVT share 2.33% of 87,390 cells, start utilization 55.05%
(final 61.36%), and the pin check on every north, west, east and south pin.
Revision A was not routed in this run, so the pin check read revision A's
placed database (stage gplace, after which its pins do not move), given to
make as ``REVA_STAGE=gplace`` and ``REVA_DB``. Its two bad inputs failed on
exactly the moved west pin and the swapped south pins.

The first whole sign-off run failed only on the two rows of signoff/pending,
because nothing failed under them any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 563 s
           fail pending/*: nothing fails under the pending row vsu_revb:electrical: remove the row
   FAIL  clocks       16 of 17 items passed, 1316 s
           fail pending/*: nothing fails under the pending row vsu_revb:clocks: remove the row

That run was stopped, the two rows were removed, and the second whole run,
``make revb-signoff-run`` with ``--record``, gave:

.. code-block:: text

   SIGNOFF PASS vsu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items behind the two mended misses and the worst paths, from the
report (report.json):

.. code-block:: text

   clocks      slew/func/TT   40.577 ps (at most 60), pair_pipe/u_axis/p1_column_term[8]$_SDFF_PP1_/CLK; 0 of 12043 pins over
   electrical  slew/func/SS   0 pins over; worst depth_in/_6113_/A 0.3087 ns (at most 0.32)
   slack       setup/func/SS  0.012839 ns (at least 0), pair_pipe/u_axis/a2_dx_square[37]$_DFF_P_/QN to pair_pipe/u_axis/a3_column_high[40]$_DFF_P_/D
   slack       hold/func/FF   0.000908 ns (at least 0), dp_last to depth_in/port_last$_DFF_P_/D

.. table:: Revision B's sign-off figures in r12 and r13

   ===============================  ===============  ===============
   Figure                           r12              r13
   ===============================  ===============  ===============
   Verdict                          SIGNOFF FAIL     SIGNOFF PASS
   Setup at SS                      +11.4 ps         +12.8 ps
   Hold at FF                       +3.3 ps          +0.9 ps
   Worst clock slew at TT           73.2 ps          40.6 ps
   Port register skew               34.8 ps          32.8 ps
   IR drop                          1.33%            1.33%
   Power at the workload, TT        104.5 mW         104.5 mW
   Cells (checks/vt_share.tcl)      86,694           87,390
   Wire                             542,529 um       544,267 um
   ===============================  ===============  ===============

Hold at FF is met by 0.9 ps only, on the path from the north port
``dp_last`` to its port register. The finish step read +3.2 ps and swapped
nothing, so the flow's fast-corner reading was 2.3 ps above sign-off's
here. A top whose flat timing reads 4 to 6 ps worse than the block alone
would see hold misses at these endpoints, so this is listed as a weakness.
The worst core_clk insertion delay of the SS model rose from 394.8 ps (r12)
to 461.6 ps; its cause was not read.

6. Open
=======

* The crowding at the depth store's SRAM pins is the cause of the slow
  wires, and it stays. It costs revision B the ECO stage's 767 slew misses
  and two settling rounds, 109 minutes here.
* Revision A was not rebuilt past global routing, so ``make signoff`` of
  both revisions in one call was not run at 0866a7f, and neither was
  ``signoff run --release``.

7. Pictures
===========

The layout of revision B's final database in r13 is
runs/img/vsu_revb_6_final.png and its clock trees
runs/img/vsu_revb_6_final_clock.png, both made from r13's 6_final.odb with
flow/scripts/layout_image.tcl and flow/scripts/clock_image.tcl.
