=====================================================
Ovar-VSU visibility sorter: interface specification
=====================================================

1. Ports
========

The sorter has five port groups, one per edge of the partition and one for
test. Every port of the ``sp_``, ``dp_`` and ``bl_`` groups is timed on
``core_clk``, and every port of the ``cfg_`` group on ``cfg_clk``.

================  =====  ======  =========  ===============================================
Port              Dir    Width   Edge       Function
================  =====  ======  =========  ===============================================
sp_valid          in     1       west       Splat beat valid
sp_ready          out    1       west       Splat beat accepted when high with sp_valid
sp_eot            in     1       west       Beat closes the tile and carries no record
sp_data           in     128     west       Splat record (doc/plan.rst, section 2.1)
dp_valid          in     1       north      Depth beat valid
dp_ready          out    1       north      Depth beat accepted when high with dp_valid
dp_last           in     1       north      Beat is the 32nd of its depth tile
dp_data           in     192     north      Eight 24-bit pixel depths, pixel p at 24p
bl_valid          out    1       east       Output beat valid
bl_ready          in     1       east       Output beat taken when high with bl_valid
bl_kind           out    1       east       0 for a pair beat, 1 for a residual beat
bl_last           out    1       east       Residual beat of subtile 31
bl_subtile        out    5       east       Subtile index k
bl_id             out    16      east       Splat ID of a pair beat, 0 on a residual beat
bl_weight         out    96      east       Eight 12-bit values, pixel p at 12p
cfg_req           in     1       south      Register request
cfg_we            in     1       south      1 for a write, 0 for a read
cfg_addr          in     4       south      Register address
cfg_wdata         in     32      south      Write data
cfg_ack           out    1       south      Request completes when high with cfg_req
cfg_rdata         out    32      south      Read data, valid while cfg_ack is high
core_clk          in     1       south      Core clock, 952 ps
cfg_clk           in     1       south      Register clock, 5.0 ns, asynchronous
core_rst_n        in     1       south      Core reset, active low
cfg_rst_n         in     1       south      Register reset, active low
scan_en           in     1       south      Scan shift enable
scan_mode         in     1       south      Test mode, bypasses the reset synchronizers
scan_in           in     16      south      Scan chain inputs
scan_out          out    16      south      Scan chain outputs
================  =====  ======  =========  ===============================================

In functional operation ``scan_en`` and ``scan_mode`` are 0. Before scan
insertion ``scan_out`` is driven low.

2. Handshakes
=============

2.1 Valid and ready
-------------------

The ``sp_``, ``dp_`` and ``bl_`` groups use valid and ready. A beat is
transferred at a rising edge of ``core_clk`` at which valid and ready are
both high. A sender never makes valid depend on ready, and once valid is
high it holds valid and every field of the beat until the transfer. The
sorter's ``sp_ready`` and ``dp_ready`` come from flops, so neither depends on
the same cycle's valid, and ``bl_valid`` and its fields follow this rule as a
sender.

2.2 Register port
-----------------

The register port is a request and acknowledge handshake on ``cfg_clk``.
The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and holds all four until ``cfg_ack`` is high. The request
completes at the rising edge at which ``cfg_req`` and ``cfg_ack`` are both
high, and a write takes effect at that edge. For a read, ``cfg_rdata`` is
valid in the cycle in which ``cfg_ack`` is high. The sorter raises
``cfg_ack`` for one cycle, in the cycle after it first samples the request,
so each request takes two cycles. The requester may keep ``cfg_req`` high
with the next request's fields in the cycle after a completion.

3. Framing
==========

3.1 Splat tiles
---------------

A splat tile is a sequence of record beats followed by one beat with
``sp_eot`` set. An empty tile is the ``sp_eot`` beat alone. The
``sp_data`` of an ``sp_eot`` beat is ignored. A tile may hold any number of
record beats. Records past the 512th that are not culled are dropped and
counted in ``OVERFLOW``.

3.2 Depth tiles
---------------

A depth tile is exactly 32 beats, beat k carrying subtile k, with
``dp_last`` set on the 32nd beat and on no other. The n-th complete depth
tile belongs to the n-th splat tile. A malformed depth tile is discarded and
adds one to ``DEPTH_ERR``, as the table below states.

=================================  ===========================================
Case                               Outcome
=================================  ===========================================
``dp_last`` on beat 1 to 31        The beats of the tile so far, this one
                                   included, are discarded. The next beat is
                                   beat 1 of a new tile.
No ``dp_last`` on beat 32          The 32 beats and every following beat up to
                                   and including the next ``dp_last`` are
                                   discarded. The beat after that is beat 1 of
                                   a new tile.
=================================  ===========================================

3.3 Order between the streams
-----------------------------

Splat tile n is accepted only after depth tile n is complete, so
``sp_ready`` stays low until then. Because ``sp_ready`` comes from a flop,
the sorter cannot see a tile's first beat coming. While the next tile cannot
yet be taken, ``sp_ready`` is therefore high in every other cycle only, so
records arrive at one per two cycles. Once the next tile can be taken,
``sp_ready`` stays high and records arrive at one per cycle. The depth source may run up to two tiles
ahead of the walker, so ``dp_ready`` stays low while both depth buffers
hold tiles that have pairs left to issue. The output order is fixed by
doc/plan.rst, section 3.8, whatever the timing of the three streams and of
``bl_ready``.

4. Registers
============

The register file is on ``cfg_clk``. Addresses not listed read 0 and ignore
writes, unused bits read 0, and writes to read-only registers are ignored.
Every request is acknowledged.

=======  ============  ====  =====  ========  ===========================================
Address  Name          Type  Bits   Default   Function
=======  ============  ====  =====  ========  ===========================================
0x0      THRESHOLD     RW    11:0   0x010     A pixel is done once its T falls below this
0x1      BUCKET_SCALE  RW    4:0    0x13      Bucket = min(31, depth >> BUCKET_SCALE)
0x4      TILES         RO    15:0   0x0000    Tiles whose ``bl_last`` beat was sent
0x5      CULLED        RO    15:0   0x0000    Records culled at intake
0x6      OVERFLOW      RO    15:0   0x0000    Records dropped past 512 in a tile
0x7      DEPTH_ERR     RO    15:0   0x0000    Depth tiles discarded as malformed
=======  ============  ====  =====  ========  ===========================================

4.1 Configuration timing
------------------------

A write to THRESHOLD or BUCKET_SCALE is used by every tile whose first splat
beat is accepted 16 ``cfg_clk`` cycles or more after the write completes.
A tile whose first beat is accepted earlier uses either the old or the new
value, and which one is not specified. Writes that follow each other within
that window may reach tiles one by one or merged, so a tile uses the old
value or one of the written ones, and never one older than an earlier tile
used.

4.2 Status timing
-----------------

The status registers TILES, CULLED, OVERFLOW and DEPTH_ERR copy the core's
counters. A register equals its counter within 32 ``cfg_clk`` cycles after
the counter last changed, while the core is out of reset. While counters
change, a read returns a value that the counter held within the 32
``cfg_clk`` cycles before the read is first sampled.

5. Resets
=========

Both resets are active low, assert asynchronously and are released on an
edge of their own clock after synchronization. ``cfg_rst_n`` is held low
across at least two rising edges of ``cfg_clk``. The table below gives what
each reset does alone.

============  ==========================================================================
Reset         Outcome
============  ==========================================================================
core_rst_n    ``sp_ready``, ``dp_ready`` and ``bl_valid`` fall as the reset asserts,
              so no beat is transferred at the next edge. Both buffers, the pair
              pipeline, the output queue and the status counters are cleared.
              THRESHOLD and BUCKET_SCALE keep their values and are sent to the core
              again. ``sp_ready`` and ``dp_ready`` rise only once the core holds
              them. The binner, the depth source and the blender are reset with the
              same domain and restart at a tile boundary. The status registers keep
              their values during the reset and read 0 within 32 ``cfg_clk`` cycles
              after the release.
cfg_rst_n     ``cfg_ack`` falls as the reset asserts, so no request completes at the
              next edge. THRESHOLD and BUCKET_SCALE return to their defaults, which
              are sent to the core and used from the first tile whose first beat is
              accepted 16 ``cfg_clk`` cycles or more after the release. The core
              keeps running meanwhile. A tile that starts earlier, during the
              reset included, uses a set that a tile whose first beat is accepted
              as the reset asserts may use (4.1), the defaults, or the value of a
              write whose last cycle met the reset's assertion, never a mixture.
              The status registers read the core's counters again within 32
              ``cfg_clk`` cycles after the release. Before then their value is not
              specified.
============  ==========================================================================

A domain leaves reset at the fourth rising edge of its clock after its reset
input rises: two edges for the synchronizer and two for the delayed reset. A
request on ``cfg_req`` held from the first cycle after ``cfg_rst_n`` is
released is therefore acknowledged after the fifth edge and completes at the
sixth. A beat offered in the first cycle after
``core_rst_n`` is released is accepted once ``sp_ready`` or ``dp_ready``
rises.

6. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
register or resource. Each wait below ends no later than 24 ``core_clk``
cycles after the ports show its event, which is the acceptance of the last
beat of depth tile n + 1 or the transfer of the first residual beat of
tile n. After either reset, the register set reaches the core within 16
``cfg_clk`` cycles after both domains have left reset.

===============================================  ===========================================
Case                                             Outcome
===============================================  ===========================================
Read of a register written by the previous       Returns the new value
request
Write while a tile is walked                     The walked tile keeps its sampled values
Write within 16 ``cfg_clk`` cycles of a tile's   Old or new value for that tile (4.1)
first beat
Status read while a counter changes              A value held within 32 cycles (4.2)
Depth tile n + 2 offered while tiles n and       ``dp_ready`` low until tile n has issued its
n + 1 hold both buffers                          last pair
Splat tile n + 1 offered before depth tile       ``sp_ready`` low until depth tile n + 1 is
n + 1 is complete                                complete
Splat tile n + 2 offered while tile n is         ``sp_ready`` low until the walker has read
walked and tile n + 1 is buffered                tile n's last record
``bl_ready`` low at a tile end                   Intake of later tiles continues while
                                                 buffers are free
Both resets at once                              Each acts as its own table row states
===============================================  ===========================================
