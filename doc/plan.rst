=====================================================
Ovar-VSU visibility sorter: implementation plan
=====================================================

1. Design
=========

The visibility sorter (VSU) is one partition of the render slice of an XR
GPU. For each 16x16 pixel tile it takes the splat records that the binner
sends, drops every splat that lies wholly behind the tile's opaque depth,
sorts the rest into 32 depth buckets and evaluates each splat against every
4x2 pixel subtile that it covers. Each splat-subtile pair yields eight 12-bit
blend weights, which are sent to the blender with the splat ID. At the end of
each tile the residual transmittance of all 256 pixels follows.

The sorter has ``LANES`` pixel lanes and evaluates one pair, eight pixels,
every 8 / ``LANES`` cycles of ``core_clk`` at 1.05 GHz while the next tile is
taken in. ``LANES`` is 4, the size nearest the cell estimate after the trial
synthesis (runs/s1_synthesis_sizing.rst), so a pair takes two cycles. It is
implemented flat in ASAP7 with 13 SRAM macros. The first estimate was
about 50,000 cells. The planned size is now the 80,679 cells that synthesis
gives at LANES = 4 (run s3, runs/s3_lanes_four.rst). Revision A is built
from the RTL. Revision B is revision A's netlist placed and routed again in
an outline whose south edge lies 8.64 um further north (section 8.4).

The exponent is split into row and column terms that are computed once per
pair and broadcast to the pixel lanes, following the axis-shared
rasterization of *Efficient 3D Gaussian Splatting with Axis-Shared
Rasterization and Order-independent Transmittance* (section "What carries the
argument"). Blending stays front to back in bucket order. The learned,
order-independent decay of that work is not used.

2. Data formats
===============

2.1 Splat record
----------------

A splat record is 128 bits wide. The fields are listed below from bit 127
down.

==========  =======  ===========================================================
Field       Bits     Format
==========  =======  ===========================================================
id          127:112  Splat identifier, returned with each of its pairs
depth       111:88   Unsigned view depth, larger is farther
opacity     87:80    Unsigned, 255 is fully opaque
conic_c     79:64    FP16, coefficient of dy squared
conic_b     63:48    FP16, coefficient of the cross term
conic_a     47:32    FP16, coefficient of dx squared
center_y    31:16    Signed two's complement, 1/16 pixel, relative to the tile
center_x    15:0     Signed two's complement, 1/16 pixel, relative to the tile
==========  =======  ===========================================================

The tile's top-left pixel corner is at (0, 0), so the centre of pixel
(x, y) lies at (16x + 8, 16y + 8) in 1/16 pixel units.

2.2 Pixels and subtiles
-----------------------

A tile holds 32 subtiles of 4x2 pixels. Subtile k lies at column
sx = k mod 4 and row sy = k div 4. Pixel p of a subtile (p = 0 to 7) lies at
column p mod 4 and row p div 4 within it, so its tile coordinates are
x = 4 sx + (p mod 4) and y = 2 sy + (p div 4).

2.3 Opaque depth
----------------

An opaque depth tile is 32 beats in subtile order. Beat k carries the
resolved depth of the eight pixels of subtile k, pixel p in bits
24p + 23 to 24p. The farthest depth of subtile k, far(k), is the largest of
the eight.

2.4 Output beat
---------------

Every output beat carries eight 12-bit values, pixel p in bits 12p + 11 to
12p of ``bl_weight``. A pair beat (``bl_kind`` = 0) carries the pair's
weights, its subtile and the splat's ID. A residual beat (``bl_kind`` = 1)
carries the residual transmittance of the subtile's pixels, ``bl_id`` = 0,
and ``bl_last`` = 1 on subtile 31 only.

3. Function
===========

3.1 Configuration per tile
--------------------------

The threshold and the bucket scale (``THRESHOLD`` and ``BUCKET_SCALE`` in
doc/interface.rst) are sampled once per tile, when the tile's first splat
beat is accepted. Every step below uses the tile's sampled values, so the
output stream depends only on the inputs and on which tile each register
write reaches.

3.2 Conic decode
----------------

Each FP16 coefficient is decoded into an 11-bit mantissa m and an exponent E
such that its magnitude is m x 2^(E - 25).

============================  ===================  =======
FP16 exponent field e         m                    E
============================  ===================  =======
0 (zero and subnormal)        fraction             1
1 to 30                       1024 + fraction      e
31 (infinity and NaN)         2047                 30
============================  ===================  =======

The signs of ``conic_a`` and ``conic_c`` are ignored. The sign of
``conic_b`` is kept as sb. Below, (ma, Ea), (mb, Eb) and (mc, Ec) are the
decoded coefficients. Shifts of integers are exact: x >> n is floor(x / 2^n)
and x << n is x * 2^n.

3.3 Footprint
-------------

The footprint is the subtile bounding box of the ellipse on which alpha
reaches 1/255. It is computed at intake in integer arithmetic with a
log-domain radius and a margin, so it contains that ellipse for every valid
record.

The cut-off exponent comes from a table of opacity. A record with opacity 0
or 1 has no footprint.

.. code-block:: text

   TT(op)   = floor(32 * ln(op))                 op = 2 to 255, 22 to 177

The determinant of the conic is formed at the larger exponent with two
fraction bits. Each product is multiplied by 4 and shifted to that
exponent, so only the product with the smaller exponent sum is shifted. A
product's sticky bit is set when its shift drops a one.

.. code-block:: text

   P   = ma * mc              K = Ea + Ec
   Q   = mb * mb              L = 2 * Eb
   e0  = max(K, L)
   P'  = (4 * P) >> (e0 - K)  sP = 1 where the shift drops a one
   Q'  = (4 * Q) >> (e0 - L)  sQ = 1 where the shift drops a one
   Dm  = P' - Q' - sQ

Dm is ac - b^2 rounded down in units of 2^(e0 - 52). A record has a
footprint when Dm > 0, or when Dm = 0 and sP or sQ is set. In the second
case the true determinant is positive but below one unit, and both radii are
65535. A record with Dm < 0, or with Dm = 0 and neither sticky bit set, has
no footprint. Otherwise the radii follow from the log function lg, which
gives log2 of a positive integer below 2^24 in units of 1/256. For an
integer v with its leading one at bit n:

.. code-block:: text

   lg(v) = 256 * n + floor((v - 2^n) * 256 / 2^n)

   LX = ((lg(TT) + lg(mc) - lg(Dm) + 512 + 256 * (Ec + 29 - e0)) >>> 1) + 48
   LY = ((lg(TT) + lg(ma) - lg(Dm) + 512 + 256 * (Ea + 29 - e0)) >>> 1) + 48

The 512 takes out the two fraction bits of Dm, and >>> is an arithmetic
shift of a signed value. The radius RX in 1/16 pixel follows from LX (and RY
from LY alike).

.. code-block:: text

   LX < 0            RX = 0
   LX >= 16 * 256    RX = 65535
   otherwise         RX = ((256 + (LX mod 256)) << (LX div 256)) >> 8

Dm lies below the true determinant by less than one unit and is never above
it, so its rounding only widens the box and the margin need not cover it.
The margin of 48/256 in log2 covers the error of lg and of the inverse, so
RX is at least the true half-width of the ellipse. RX = 65535 (4,096 pixels)
spans the whole centre field, so the saturated radius reaches every tile
from every centre. Subtile column sx (0 to 3) and subtile row sy (0 to 7)
belong to the footprint when these hold, with cx and cy the record's centre.

.. code-block:: text

   column sx:  cx - RX <= 64 sx + 56   and   cx + RX >= 64 sx + 8
   row sy:     cy - RY <= 32 sy + 24   and   cy + RY >= 32 sy + 8

The footprint is the box x0 to x1, y0 to y1 of the lowest and highest
columns and rows that belong. It is 10 bits wide:
``{y1[2:0], y0[2:0], x1[1:0], x0[1:0]}``. Where no column or no row belongs
the record has no footprint.

3.4 Cull and bucket
-------------------

A record is culled (dropped and counted in ``CULLED``) when it has no
footprint, or when its depth is greater than or equal to far(k) for every
subtile k of its footprint box. A record that is not culled goes into bucket

.. code-block:: text

   bucket = min(31, depth >> BUCKET_SCALE)

A tile holds at most 512 records that are not culled. Every record is first
tested for the cull, and a record that passes the cull after the tile's 512th
is dropped and counted in ``OVERFLOW``.

3.5 Walk order
--------------

The tile's records are walked from bucket 0 to bucket 31, and in arrival
order within a bucket. For each record the subtiles of its footprint box are
taken in ascending index k. A subtile is skipped when it is occluded
(the record's depth is greater than or equal to far(k)) or saturated (all
eight of its pixels are done, see 3.7). Every other subtile forms a pair that
is evaluated. A record none of whose subtiles is left to issue still takes
one walker cycle.

A pair that would issue 12 or more cycles after the pair that saturated its
subtile is skipped. One that would issue earlier may still be evaluated, and
then gives eight zero weights. Skipping therefore changes timing only, never
the output stream.

3.6 Pair evaluation
-------------------

For pixel p of subtile k, with tile coordinates (x, y), the distances to the
splat centre are taken in 1/16 pixel.

.. code-block:: text

   DX = 16 x + 8 - cx
   DY = 16 y + 8 - cy

The pixel centres lie between 8 and 248 and the splat centre between -32768
and 32767, so ``|DX|`` and ``|DY|`` are at most 33,016 and fit in 16 bits.
The column terms depend on DX alone and the row terms on DY alone, so they
are formed once per pair for the four columns and two rows of the subtile.
Each term is truncated and kept at full width. Only the sum q is clamped, so
the exponent of every pixel of the box is exact up to the truncation of its
three terms. The exponent q of the pixel is in units of 1/256. At every pixel
of a footprint box q lies between -2^47 and 2^47, so it is formed as a
48-bit two's-complement sum.

.. code-block:: text

   A(DX) = floor(ma * DX^2 * 2^(Ea - 26))             below 2^46
   C(DY) = floor(mc * DY^2 * 2^(Ec - 26))             below 2^46
   B     = floor(mb * |DX| * |DY| * 2^(Eb - 25))      below 2^47
   sB    = sb xor (DX < 0) xor (DY < 0)
   q     = A + C + (sB ? -B : B)
   Q     = clamp(q, 0, 4095)

Q is the exponent 0.5 (a dx^2 + c dy^2) + b dx dy in units of 1/256, with dx
and dy in pixels. It indexes an exponential table in steps of 8, from which
alpha follows in units of 1/256.

.. code-block:: text

   G(i)  = round(255 * exp(-i / 32))         i = 0 to 511, zero from i = 200
   alpha = (G(Q >> 3) * opacity) >> 8        0 to 254

3.7 Depth test and transmittance
--------------------------------

Each pixel holds a 12-bit transmittance T in units of 1/4096 and a done bit.
At the start of a tile T is 4095 and done is clear for all 256 pixels. For
each evaluated pair, in walk order, each pixel is updated as follows, with d
the pixel's opaque depth.

.. code-block:: text

   visible = (depth < d) and not done
   w       = visible ? (T * alpha) >> 8 : 0
   T      := T - w
   done   := done or (visible and T < THRESHOLD)

The pair's weights are the eight values w. A subtile is saturated once all
eight of its done bits are set.

3.8 Output
----------

A pair whose eight weights are all zero is not sent. Every other pair is sent
as one pair beat. After the tile's last pair, the 32 residual beats follow in
subtile order, each with the final T of the subtile's pixels, and the beat of
subtile 31 is marked with ``bl_last``. A tile with no record, or with every
record culled, gives its 32 residual beats alone, all at 4095. Every beat of
tile n leaves before any beat of tile n + 1.

3.9 Status
----------

The core counts completed tiles (at the transfer of each ``bl_last`` beat),
culled records, overflowed records and depth framing errors, each in a 16-bit
counter that wraps. The ``CULLED`` and ``OVERFLOW`` counters change within
16 ``core_clk`` cycles after the record's beat is accepted. The
``DEPTH_ERR`` counter changes within 16 ``core_clk`` cycles after the beat
that makes the tile malformed, which for a missing ``dp_last`` is beat 32.
The counters are copied to the status registers of the
``cfg_clk`` domain (doc/interface.rst, section 4).

4. Pipeline
===========

The walker issues at most one pair per cycle with 8 lanes, and with 4 lanes
at most one pair every other cycle, because the output credit is withheld in
the cycle after each issue. With 4 lanes a pair travels the pipeline as two
slots in consecutive cycles. The first slot evaluates pixels 0 to 3 (row 0
of the subtile) and the second pixels 4 to 7 (row 1), and lane k takes
column k in both. The axis works on the first slot and holds its results for
the second. Residual reads and the tile-end marker also take two slots. The
pair pipeline below follows the issue stage I.

======  ===============================================================
Stage   Work
======  ===============================================================
I       Lowest subtile of (footprint and not occluded and not
        saturated), output credit check, depth SRAM read
R1      FP16 decode, DX and DY for four columns and two rows, pixel
        depths registered
A1      Squares of DX and DY, cross factor mb x abs(DY) per row, splat
        and pixel depths registered in each lane
A2      Column and row products in halves, depth test in each lane
A3      A and C joined and scaled, broadcast register, cross product in
        halves in each lane
P1      Cross term joined and scaled, A + C per pixel
P2      q, clamp to Q, exponential table
E1      alpha = (G x opacity) >> 8, transmittance store read
E2      T and done from the store or the writes in flight
U       w = T alpha, T' = T - w, done test, with T forwarded from the
        previous pair
W       T' written, done bits set, saturated flag set, pair pushed to the
        output queue
======  ===============================================================

With 4 lanes the saturated flag reaches the walker 12 cycles after the
pair's issue at I, from the second slot's W (11 cycles with 8 lanes). A pair
issued 12 cycles after the pair that saturates its subtile is therefore
skipped. The update at U is one cycle, so back-to-back pairs on one subtile
forward their T without a bubble. Each slot forwards only from slots of the
same half, which with 4 lanes are two or three cycles ahead at E1, and the
store serves every older write. Forwarding, touched bits and saturated flags
carry the tile's parity, so no pair of one tile forwards from, or is skipped
on, the state of another.

At a tile change the walker stops issuing until tile n's residual reads have
been made, which costs about 32 issue slots a tile. With 300 to 512 records
a tile and footprints of 1 to 16 subtiles a tile holds about 2,000 to 4,000
pairs, so the change costs under 2% of the issue rate. The bench's
``pair_rate_pct`` counts pairs per 100 cycles and scales them by 8 /
``LANES``, so 100 is the full rate at any lane count.

5. Tile flow
============

Buffer parity is the low bit of the tile count. Depth tile n and splat tile
n use buffers n mod 2. Tile n + 1 is taken in while tile n is walked.

* A depth tile is taken in when its buffer is free. A depth buffer, with its
  far(k) flops, is free once the last pair of its tile has been issued.
* A splat tile is taken in once its depth tile is complete, because the cull
  reads far(k), and once its bucket buffer is free. A bucket buffer is free
  once the walker has read its tile's last record.
* The walker starts tile n + 1 after tile n's residual reads.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

``core_clk`` (952 ps) clocks everything except the register file and its
side of the crossings, which run on ``cfg_clk`` (5.0 ns). The two clocks are
asynchronous. Configuration moves to ``core_clk`` by a request and
acknowledge handshake with held data, and status moves back the same way.

The flow's tree builder makes the clock trees. The SRAMs' clock pins are fed
ahead of the mean flop latency by ``SRAM_CLOCK_LEAD`` (60 ps), from the tree
net that comes nearest that time, so that their 50 ps hold is met with
little repair. The registers at the ports are clocked within 5% of the
period (47.6 ps for ``core_clk``) of the mean register latency, from which
the port budgets count. After the tree is built, a leaf buffer whose port
registers lie more than ``PORT_CLOCK_TOLERANCE`` (37 ps, by placement
estimates) from the mean is fed from the net of its own clock and clock gate
that brings them nearest the mean (flow/scripts/port_leaves.tcl). The ECO
stage does the same on the routed extraction for leaves more than
``ECO_PORT_CLOCK_TOLERANCE`` (35 ps) off, because the routed tap wires across
the depth SRAMs put the north depth registers 52.1 ps after the mean where
the estimates had 24.8 ps at most (run r18).

Clock pins are held to 60 ps of slew at TT, and a leaf net's slew is mostly
its wire's. After the tree, a tree buffer whose registers span more than
``LEAF_SPLIT_SPAN`` (60 um, half-perimeter) is split in two
(flow/scripts/leaf_splits.tcl), and a leaf buffer more than
``LEAF_BUFFER_DISTANCE`` (40 um) from the centre of its registers is moved
there. Where a point of the tree builder's H-tree falls on an SRAM, the tap
lands at the macro's edge and its net crosses the macro to leaf buffers on
the far side. A tap that feeds three or more tree buffers and no register,
and lies more than ``TAP_BUFFER_DISTANCE`` (40 um) from their centre, is
moved to that centre (flow/scripts/tree_moves.tcl). Global routing
derates M2 and M3 by 0.25 and M4 to M7 by 0.10 (``GRT_LAYER_ADJUSTMENTS``):
with 0.45 and 0.35 on M2 and M3, long nets and the tree's nets across the
SRAMs were routed round long detours, and the routed clock reached some
leaves 106 ps later than the tree's estimate (runs/g2_grt_detours.rst).

6.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized in its
own domain by a two-flop synchronizer that asserts asynchronously and
releases on a clock edge. Two plain flops follow the synchronizer, and their
output drives every synchronous reset of the domain, so all flops of the
domain enter reset on the same clock edge. The synchronizer's direct output
gates ``sp_ready``, ``dp_ready``, ``bl_valid`` and ``cfg_ack`` after their
flops, so no port completes a transfer in the cycle in which its domain
enters reset. A port opens only once both the synchronizer and the delayed
reset have released.

Every other flop has a synchronous reset, because the ASAP7 scan flops have
no asynchronous reset. The held configuration and status data have no reset
at all. They change only while no handshake is under way.

A core reset alone empties both buffers, clears the status counters and
keeps the register values. It resets the whole ``core_clk`` domain of the
slice, so the binner, the depth source and the blender restart at a tile
boundary. A cfg reset alone returns the registers to their defaults, which
reach the core before its next tile. After either reset ends the whole
configuration set is sent to the core again. After a core reset
``sp_ready`` and ``dp_ready`` stay low until the core holds a received set.
A cfg reset alone leaves them as they are.

6.3 Clock gating and scan
-------------------------

Clock gates (the ASAP7 ICG cell, test enable on ``scan_en``) stop the pair
pipeline, the far(k) flops and the output queue while they are idle. Full
scan uses 16 chains, 15 on ``core_clk`` and one on ``cfg_clk``, so no chain
mixes clocks. With ``scan_mode`` set the reset synchronizers pass the reset
ports straight through. Scan flops replace plain ones after the floorplan,
and the chains are stitched by location after global placement.

7. Memories
===========

The 13 macros are the ASAP7 platform's fakeram views. Each type is used
through a wrapper with the project's own behavioural model, in which a read
returns the data stored before the same edge's write.

==============  =================  =====  ============  ==========================
Role            Macro              Count  Size (um)     Use
==============  =================  =====  ============  ==========================
Depth tiles     fakeram7_64x256    2      33.25 x 46.8  One tile each, word k is
                                                        subtile k (192 of 256 bits)
Records         fakeram_256x128    4      16.72 x 84.0  Two banks a buffer, 512
                                                        records a tile
Links           fakeram7_256x32    4      8.36 x 42.0   Next address (9 bits) and
                                                        next footprint (10 bits)
Transmittance   fakeregfile_32x46  3      6.08 x 16.8   Word k is subtile k, pixels
                                                        split 3, 3 and 2
==============  =================  =====  ============  ==========================

A link word describes the record that follows, and the bucket's head register
describes the first, so the walker knows each record's footprint before it
reads the record. Appending a record writes the record bank at its address
and the link bank at the bucket's tail, so each append is one write per
store. The walker chases pointers in the link banks alone. The next address
goes from a link bank's output through two multiplexers to the address pins
of the buffer's two link banks, and reaches the record banks one cycle later
from a register.

8. Floorplan
============

8.1 Outline
-----------

Utilization is standard-cell area over the core area less the macro area, at
the start of placement and after the scan swap. At 50% the core is the macro
area plus twice the cell area. The 13 macros take 10,441 um2.

==================================  ==============================================
Quantity                            Value
==================================  ==============================================
Macro area                          10,441 um2
Cell area after the scan swap       12,912 um2 (run r20, section 8.4)
Core area at 50%                    macro area + 2 x cell area
Aspect ratio (width to height)      1.6
Revision B strip                    multiple of 2.16 um, at least 5% of the height
==================================  ==============================================

The revision B strip is the smallest multiple of 2.16 um (8 rows and 45 M4
pitches) that is at least 5% of the die height. It holds no macro in
revision A, and revision A's west and east pins start one core margin above
it, at revision B's core, because a pin on the strip's top edge lies on
revision B's die edge and was not reached by its detailed route (run rb3).
Rows and tracks start at the die origin in both
revisions, so revision B's north, west and east pins keep revision A's
coordinates exactly. South pins keep their order and move up by the strip's
height.

8.2 Macro arrangement
---------------------

Placement follows the data flow. The depth SRAMs lie along the north edge,
above the lane array, since both the north port and the pixel read reach
them. The record banks stand in facing pairs, one pair per buffer, between
the intake on the west and the walker, and the link banks stand in facing
pairs beside the walker so that the pointer chase crosses one channel only.
A record bank (84 um) and a link bank (42 um) do not fit one above the other
in the die's height, so they stand side by side. The lane array takes the
largest free region in the east half, with the three transmittance register
files inside it beside the update stage. The register file, the crossings
and the test ports lie along the south edge. Macros use R0 or MY only, since
their pins are on M4 along one edge, and keep 2 um halos.

8.3 Pins
--------

Each port group sits on its own edge: ``sp_`` on the west, ``dp_`` on the
north, ``bl_`` on the east, and ``cfg_``, ``scan_``, the clocks and the
resets on the south. The ``sp_`` flops lie within 10 um of the west edge and
the ``bl_`` flops on the east edge.

8.4 Derived sizes
-----------------

The outline script derives the die from the synthesized netlist at the
floorplan, after the scan swap. The figures below are those of run r20, the
layout of the present RTL (runs/r20_reva.rst).

==================================  ==============================================
Quantity                            Run r20
==================================  ==============================================
Cell area after the scan swap       12,912 um2
Core area                           36,252 um2 (macros 10,441 um2)
Utilization at the floorplan        50.03%
Die                                 242.352 x 153.360 um (37,167 um2), aspect 1.580
Revision B strip                    8.64 um (5% of the height is 7.67 um)
==================================  ==============================================

8.5 Revision B
--------------

Revision B is placed and routed from revision A's frozen netlist with
revision A's constraints, in an outline whose south edge lies 8.64 um
(32 rows) further north. Placement, macro moves, buffering, sizing and Vt
swaps are the only changes. Revision A's repair, clock-tree and hold buffers
are removed at the floorplan, and placement, the tree and the repairs insert
revision B's own. Setup repair runs without gate cloning and pin swaps, and
the scan chains keep the order in which revision A stitched them.

The tree is built and its leaf buffers, taps and port leaves are moved as in
revision A (section 6.1). In revision B's shorter outline the farthest leaf
buffer had stood 83 um from the centre of its registers before the move was
made, and their clock slew missed the 60 ps limit at TT (run r12).

The die and core are revision A's, read from its database, with the south
edge moved up by the strip. Both revisions keep revision A's die origin, so
rows and tracks coincide. The outlines compare as follows.

==============================  ==============================  ==============================
Quantity                        Revision A                      Revision B
==============================  ==============================  ==============================
Die                             0, 0 to 242.352, 153.360 um     0, 8.640 to 242.352, 153.360 um
Core                            1.296, 1.080 to 241.056,        1.296, 9.720 to 241.056,
                                152.280 um                      152.280 um
Core area                       36,252 um2                      34,180 um2
Die area                        37,167 um2                      35,073 um2
Utilization at the floorplan    50.03% (run r20)                54.50% (run rb5)
==============================  ==============================  ==============================

Revision B's pins are placed from revision A's pin file. North, west and
east pins keep revision A's coordinates, layer and size. South pins keep
their x, layer and size and move up by the strip. The pin check
(checks/pin_check.tcl) holds revision B's database or pin file to revision
A's on the items below, and fails on any input it cannot read.

===========  ================================================================
Item         Rule
===========  ================================================================
outline      die and core are revision A's, with the south edge up by the strip
ports        the same signal ports, with the same directions
west         every pin at revision A's coordinates, layer and size
north        every pin at revision A's coordinates, layer and size
east         every pin at revision A's coordinates, layer and size
south        every pin at revision A's x, layer and size, up by the strip
south_order  south pins from west to east in revision A's order
strip        no west or east pin of revision A below revision B's core
===========  ================================================================

The frozen netlist is netlist/vsu_reva.v.gz, written by ``make
frozen-netlist`` at commit f0d0130 from the final database of run r20,
whose whole sign-off run gave SIGNOFF PASS (runs/r20_reva.rst). It is the
netlist of the present RTL. Its SHA-256 is given below.

.. code-block:: text

   009b0f17f6616f974939800afa92441b6cce8bc8290840de2891122cbb1468c3  netlist/vsu_reva.v.gz

9. Power
========

The grid uses the platform's M1 and M2 rails, M5 and M6 straps, and a macro
grid from the macros' M4 pins to M5. M7 straps at a 5.4 um pitch carry the
block's supply pins, because M8 and M9 belong to the top's grid. At twice that
pitch the register files, which lie between two straps, had the worst drop
(run r18). The register files are 6 um wide,
so they get M5 straps of their own at a 1.08 um pitch, joined to the core's
M6 straps. The macro grids' halo is 1 um, inside the 2 um row keep-out, so
the first rail beside a macro keeps its vias to M5. The static drop is at most 2% of
the supply per rail, counting 3 mW for each 256x128 or 64x256 macro and 1 mW
for each smaller one, 25 mW in all for the 13 macros.

10. Timing budgets
==================

The port budgets count from the mean clock arrival at the port registers.
With 30 ps of setup uncertainty the time left inside the block is as follows.

=========  =========  ==========  ================  ==================================
Edge       Clock      Budget      Left in block     Consequence
=========  =========  ==========  ================  ==================================
West       core_clk   620 ps      302 ps            ``sp_`` flops at the edge, and
                                                    ``sp_ready`` from a flop
North      core_clk   430 ps      492 ps            ``dp_`` flops near the edge
East       core_clk   475 ps      447 ps            ``bl_`` flops at the edge
South      cfg_clk    2.0 ns      2.97 ns           none
=========  =========  ==========  ================  ==================================

A macro's read data arrives 218 ps after its clock, 240 ps with the 10%
derate on typical-only views, and its inputs need 50 ps of setup and 50 ps of
hold. The link chase is 240 ps plus two multiplexers and one channel's wire
within 650 ps. The transmittance update loop is about 820 ps in LVT against
922 ps. Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps
uncertainty, and hold at SS and FF with 10 ps.

11. RTL freeze
==============

The RTL was frozen at commit 856541e, the RTL of runs p6 and c2 in runs/.
From the freeze on, an RTL change needs a reason from a report, a review or
a failing test. Five changes followed. Commit 260c7dc sets LANES to 4, the
size nearest the cell estimate after the trial synthesis (run s3). Commit
f839ff6 opens the pair pipeline's control gate from flops, after the
gate's enable missed setup by 49 ps in run c5. The third change keeps the
terms of the pair exponent at full width and takes the clamp off the pixel
distances (section 3.6), after the first tiles of the bench case random
failed on the frozen RTL. There a long splat across the tile lost every
weight, a thin one gave weight to pixels far from its axis, and a far centre
moved every weight of the tile. Its products are built from carry-save rows
and prefix adders (rtl/vsu_multiply.sv), since with the generic mapping
the wider products missed the period by up to 79 ps at synthesis (run s4).
Commit f0d8c62 raises the radius limit to 65535 and keeps 16 bits of the
pixel distances (sections 3.3 and 3.6), because a splat wider than 512
pixels got no footprint in tiles more than 512 pixels from its centre. On
the earlier RTL two records of the bench case random, each a tile of its
own, were culled and sent no pair beat (run b4). Commit 83e2ef8 forms the
footprint determinant with two fraction bits and a sticky bit (section 3.3),
because the shift to the larger exponent dropped the low bits of the other
product. A needle with K = L + 1 got a box that ended short of its tip, and
one with L = K + 1 and a positive determinant was culled. On the earlier RTL
both needle records of the bench case random were culled, and tile 5 of that
case failed at its first beat (run b5). The reason is written in the commit
message of each change and in the run record that follows it. Timing that
the flow can still reach by sizing, buffering, clock-tree work or placement
is not a reason.
