=====================================================
Ovar-VSU visibility sorter: integration notes
=====================================================

1. Block
========

The sorter is one flat ASAP7 partition, instantiated once in each of the four
render slices. Its top module is ``vsu``. Revision A and revision B have the
same ports and the same function. Revision B is 8.64 um shorter at the south
edge, with every north, west and east pin at revision A's coordinates.

The layout figures of this document come from the signed-off layouts of
the present RTL: run r20 for revision A and run rb5 for revision B.

2. Clocks and resets
====================

The partition takes two clocks, which the top must treat as asynchronous to
each other.

=============  ==========  ===================================================
Clock          Period      Source at the top
=============  ==========  ===================================================
core_clk       952 ps      Render slice clock, shared with the binner, the
                           depth source and the blender
cfg_clk        5.0 ns      Register bus clock
=============  ==========  ===================================================

``core_rst_n`` must reset the whole ``core_clk`` domain of the slice
together, because the sorter restarts at a tile boundary and the binner, the
depth source and the blender must do the same (doc/interface.rst, section 5).
Both resets may assert at any time. The partition synchronizes their release.

The top brings the partition up as follows. Each step is specified in
doc/interface.rst, sections 4 and 5.

1. Both clocks run, and both resets are held low. Assertion is asynchronous,
   so no clock edge is needed to enter reset, but each domain leaves reset
   only on edges of its own clock.
2. ``cfg_rst_n`` and ``core_rst_n`` are released in either order. Each
   domain leaves reset at the fourth rising edge of its own clock after its
   reset input rises.
3. A register request held on ``cfg_req`` from the first ``cfg_clk`` cycle
   after the release is acknowledged after the fifth edge and completes at
   the sixth. THRESHOLD and BUCKET_SCALE are written here if their defaults
   (0x010 and 0x13) do not serve.
4. ``sp_ready`` and ``dp_ready`` rise once the core holds the register set,
   which the register file sends again after either reset ends. A tile uses
   a written value if its first splat beat is accepted 16 ``cfg_clk`` cycles
   or more after the write completes, so the binner holds its first tile back
   for that long after the last write.
5. The status registers read 0 within 32 ``cfg_clk`` cycles after a core
   reset ends, and follow the core's counters within 32 ``cfg_clk`` cycles
   after a counter changes.

A core reset alone keeps the register values and restarts the sorter at a
tile boundary with the rest of the slice. A register reset alone returns
THRESHOLD and BUCKET_SCALE to their defaults while the core keeps running.

3. Port timing
==============

Port budgets count from the mean arrival of the clock at the port registers,
so the top's clock tree must deliver ``core_clk`` to the partition pin with
the latency that the partition's timing model states. The budgets below are
the time spent outside the partition within one period.

=========  ============  =============================================
Prefix     Budget        Outside the partition
=========  ============  =============================================
``sp_``    620 ps        Binner flops and the route across the L1
``dp_``    430 ps        Depth source flops
``bl_``    475 ps        Blender input flops
``cfg_``   2.0 ns        Register bus, on ``cfg_clk``
=========  ============  =============================================

The clock arrival at the port registers, which the budgets count from, was
measured by sign-off's clocks check on each revision's routed database,
run r20 for revision A and run rb5 for revision B (figures
``clock_arrival_*`` and the ``port_skew`` items of its report). It is
the mean arrival over the registers that the ports reach, from the clock pin
of the partition, with the partition's own tree propagated.

=============  ========  ==========  ==========  ==========
Clock          Revision  SS          TT          FF
=============  ========  ==========  ==========  ==========
core_clk       A         379.7 ps    293.1 ps    246.6 ps
cfg_clk        A         66.7 ps     50.0 ps     41.1 ps
core_clk       B         368.9 ps    284.1 ps    238.6 ps
cfg_clk        B         65.4 ps     49.2 ps     40.7 ps
=============  ========  ==========  ==========  ==========

Every port register lies within 29.0 ps (revision A) and 33.4 ps
(revision B) of its clock's mean arrival, against the specification's 5%
of the period (47.6 ps). The top's clock tree delivers
``core_clk`` to the partition pin as for any other leaf. The timing models of
section 6 carry the arrival inside their arcs, so a top-level timing run with
the models adds nothing for it.

With ``LANES`` = 4 the sorter issues at most one pair every other cycle, so
the east port carries at most one beat every two cycles in sustained work.
The blender may still hold ``bl_ready`` low at any time.

4. Power
========

The supply pins are vertical M7 straps, which the top's grid must reach from
M8. The partition's own grid below them is given in section 9 of the
implementation plan. The straps are listed below in the database frame of
revision A.

==============  ==========================================================
Item            Value
==============  ==========================================================
Width           0.544 um
Pitch           5.4 um for each net, VSS 0.864 um west of VDD
First straps    VSS at x = 3.724 um, VDD at x = 4.588 um (left edges)
Extent in y     1.071 to 152.289 um
Count           44 VDD and 44 VSS
==============  ==========================================================

M8 and M9 over the partition belong to the top, whose M8 straps must cross
every M7 strap and join it through V7 vias. Sign-off's drop analysis of the
partition fed every M7 strap along its whole length, so its figure holds for
a top grid that reaches each strap at short intervals. The static drop limit
of 2% per rail is the partition's own share, and the top's drop adds to it.

The LEF abstract blocks M1 to M7 over the whole partition. The top routes
over it on M8 and M9 only, and no top cell may be placed inside it.

Power at the workload is sign-off's power check on revision A's routed
database in run r20: the TT corner (0.70 V, 25 C) with the extracted
parasitics and the switching activity of the gate-level run of the workload
bench (tests/cases/workload, seven scene tiles), 38,577 ns of simulated
time. The groups below are those of the check's report.

====================  ====================
Group                 Power
====================  ====================
SRAM macros           71.9 mW (estimate)
Clock network         16.0 mW
Registers             12.3 mW
Combinational cells   6.4 mW
Total                 106.6 mW (estimate)
====================  ====================

The macro figure and so the total are estimates: they rest on the
platform's fakeram views, which are abstract models with a typical corner
only. Leakage is 1.9 mW of the total. The workload's energy is 4,114 nJ.
Revision B's total in run rb5 is 106.4 mW (estimate), with 15.7 mW in the
clock network and 4,104 nJ for the workload.

5. Test
=======

Full scan has 16 chains, 15 on ``core_clk`` and one on ``cfg_clk``. In shift
mode both clocks run at 10 ns with ``scan_en`` high. ``scan_mode`` high
bypasses the reset synchronizers, so both resets are controlled from the
ports during test.

6. Timing models
================

The partition is timed at the top from Liberty models written by OpenROAD's
``write_timing_model`` from the routed database. Each model is written in an
OpenROAD session of its own with one corner loaded, from the extracted
parasitics of that corner and from constraints/vsu_func.sdc with the clock
tree built and clocks propagated. The cell is ``vsu`` in both models, and the
library is named after the revision and the corner (``vsu_reva_ss``, for
example). The two models are listed below.

============  ====================  ===============================
File          Corner                Use at the top
============  ====================  ===============================
vsu_ss.lib    SS, 0.63 V, 100 C     Setup, and hold at SS
vsu_ff.lib    FF, 0.77 V, 0 C       Hold at FF
============  ====================  ===============================

Both models describe functional mode. ``scan_en`` and ``scan_mode`` are held
at 0 while the model is written, so neither port has an arc and shift mode is
not modelled. Shift timing across the boundary is taken from the netlist and
SPEF of the partition in a flat run, with constraints/vsu_shift.sdc.

A model contains the following:

* a setup and a hold margin from each data input to the rising edge of its
  clock port, as the worst over the registers that the input reaches,
* a clock-to-output delay and output transition for each output, as tables
  over the load on the pin,
* the clock insertion delay of ``core_clk`` and ``cfg_clk`` as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins,
* the capacitance of every input pin, from the routed wires.

Because the clock tree is inside the arcs, the margins and delays count from
the clock at the partition pin. The top must not add the partition's insertion
delay a second time. A setup margin can therefore be negative, which lets an
input arrive after the clock edge at the pin, and the hold margins grow with
the insertion delay.

A model leaves out the following:

* the derates of the SDC (5% on every cell and net, 10% on the SRAMs), which
  ``write_timing_model`` sets aside while it writes, so the top applies its
  own OCV derate to the model's arcs,
* the SDC's input and output delays and loads, which are the budgets of
  section 3, not properties of the partition,
* the driving cell on the clock ports. The model is written from a copy of
  the SDC in which ``set_driving_cell`` applies to the data inputs only,
  because OpenROAD counts a clock port's driving cell into every arc,
* every path that starts and ends inside the partition, including the clock
  crossings between ``cfg_clk`` and ``core_clk``, which are closed in the
  partition's own sign-off.

Ports that hold a constant or drive nothing carry no arc. The supply pins
``VDD`` and ``VSS`` appear in the models as input pins with no arc and zero
capacitance, since ``write_timing_model`` writes no ``pg_pin``. Their supply
connection comes from the LEF abstract.

The figures below are read from the models of run r20 for revision A and
run rb5 for revision B (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge).

===================================  ===================  ===================
Figure                               Revision A           Revision B
===================================  ===================  ===================
core_clk insertion delay, SS         315.3 to 397.1 ps    270.2 to 379.7 ps
core_clk insertion delay, FF         209.0 to 265.1 ps    185.0 to 252.0 ps
cfg_clk insertion delay, SS          50.9 to 56.9 ps      49.8 to 57.4 ps
cfg_clk insertion delay, FF          33.5 to 37.8 ps      33.0 to 38.5 ps
===================================  ===================  ===================

7. Pin file
===========

The pin file (vsu_pins.csv) lists every signal pin shape of the routed
database, one shape a line, in micrometres. Supply pins are not listed
because they are M7 straps across the partition, and the LEF abstract gives
them. A line that begins with ``#`` is a comment. The first line names the
generator and the run, and the second gives the die as
``# die x0 y0 x1 y1``, its lower-left and upper-right corners. The third line
is the header row. Every coordinate is in the database's own frame, the frame
of the pin file's die line. The columns are as follows.

==========  ===================================================================
Column      Content
==========  ===================================================================
name        Port name, one line for each bit of a bus (``sp_data[0]``)
direction   ``input`` or ``output``
layer       Routing layer of the shape
edge        ``west``, ``north``, ``east`` or ``south``, the die edge that the
            shape touches
x, y        Lower-left corner of the shape
width       Extent of the shape in x
height      Extent of the shape in y
==========  ===================================================================

The lines are ordered clockwise from the south-west corner, up the west
edge, east along the north edge, down the east edge and west along the south
edge, so the pin order along each edge can be read directly.

8. Hand-off files
=================

``make handoff REV=reva HANDOFF_RUN=name`` builds the views of revision A
from its routed database, and ``REV=revb`` those of revision B.
``HANDOFF_RUN`` names the run of runs/ that made the database. The views are
written to build/handoff/REV/. The small views are then copied into
handoff/REV/ with a first line that names the make target, the script that
wrote them and the run. The large files stay in the build folder, and
handoff/REV/manifest.txt gives the size and SHA-256 of each.
``make check-views REV=reva`` checks that the netlist, both Liberty models,
the LEF abstract and the pin file name the same ports, that the abstract's
SIZE equals the die and that the pin shapes of the abstract and of the pin
file equal those of the database.

Each revision is handed off as the following files.

==================  ===============  ===============================================
File                Kept in          Content
==================  ===============  ===============================================
vsu.lef             handoff/REV      LEF abstract, occupied layers blocked over the
                                     whole partition
vsu_ss.lib          handoff/REV      Timing model, SS, functional mode
vsu_ff.lib          handoff/REV      Timing model, FF, functional mode
vsu_pins.csv        handoff/REV      Pin file (section 7)
vsu_func.sdc        handoff/REV      Functional mode constraints of the partition
vsu_shift.sdc       handoff/REV      Scan shift constraints of the partition
manifest.txt        handoff/REV      Size and SHA-256 of the files below
vsu.odb             manifest         Routed database
vsu.gds             manifest         Layout
vsu.v               manifest         Netlist, fill and tap cells left out
vsu_ss.spef         manifest         Parasitics for the SS corner
vsu_ff.spef         manifest         Parasitics for the FF corner
==================  ===============  ===============================================

ASAP7 has one set of extraction rules, so vsu_ss.spef and vsu_ff.spef hold
the same RC. In both hand-offs (runs r20 and rb5) the two files differ only in
their ``*DATE`` lines, so their hashes in the manifest differ. The two
SDC files source the sign-off command's sdc.tcl for the mean clock arrival at
the port registers, so they are read with that file present. They are the
partition's own constraints, and the top times the partition from the
Liberty models.

9. Revisions
============

Revision B is revision A's netlist placed and routed again with the south
edge moved north by the strip of section 8.1 of the implementation plan,
8.64 um (run p7).
Both revisions have the same ports, the same function and the same timing
targets. Revision B's database keeps revision A's coordinate frame, so its
die starts 8.64 um above the origin. The revisions differ as follows.

=================================  ==========================  ==========================
Item                               Revision A                  Revision B
=================================  ==========================  ==========================
Die in the database frame (um)     (0, 0) to                   (0, 8.64) to
                                   (242.352, 153.360)          (242.352, 153.360)
LEF SIZE (um)                      242.352 BY 153.360          242.352 BY 144.720
Source of the figures above        run r20, make check-views   run rb5, make check-views
North, west and east pins          database coordinates        revision A's coordinates
South pins                         on y = 0                    on y = 8.64, in revision
                                                               A's order
Utilization at the floorplan       50.03% (run r20)            54.50% (run rb5)
=================================  ==========================  ==========================

``write_abstract_lef`` keeps the database's frame, so for revision B the
hand-off moves every shape of the abstract down by 8.64 um and gives the
partition's own height as the SIZE. In both abstracts the lower-left corner of
the die is at the LEF origin. The top must therefore place revision B with
its lower-left corner 8.64 um above the point at which revision A was
placed, so that both share the upper-right corner. The north, west and east
pins of revision B then lie exactly on revision A's top-level coordinates,
and the south pins lie 8.64 um higher in the same order. The pin files give
both sets in the database frame, where the kept-edge pins of the two
revisions must be equal line for line.
