=====================================================
Run b4: bench cases for the footprint radius
=====================================================

1. Cases
========

Before commit f0d8c62 the footprint radius stopped at 8191 (512 pixels), so
a splat wider than that got no footprint in a tile more than 512 pixels
from its centre. The bench allows twelve runs, so the new records join the
exponent tiles that open the ``random`` case, made by ``exponent_tiles()``
in model/make_cases.py. The tiles below are new or were made again. Every
tile holds opaque depth 0xFFFFFF, and tiles 3 and 4 run at the default
THRESHOLD and BUCKET_SCALE.

=====  ==================================================================
Tile   Records
=====  ==================================================================
3      0x0040/0x0000/0x0040, opacity 255, centred at (-16000, 128), id
       0x0F03 (sigma about 512 pixels, 1,000 pixels left of the tile)
4      0x002f/0x0000/0x002f, opacity 255, centred at (-9600, -9600), id
       0x0F04 (sigma about 600 pixels)
6      six carry splats, made again for the 16-bit halves of the square:
       long splats centred up to 2,040 pixels off the tile whose cross
       term cancels a term that carries through ten bits of the join
8      sixteen wide splats centred at -32768 and 32767 on both axes, half
       of them long and rotated with a cross term
9      36 borrow splats, q = -1 at one pixel with B = 2^12 to 2^20, one
       for each bit in each lane
=====  ==================================================================

The expected weights of tiles 3 and 4 follow plan section 3.6 written out
with whole products in tests/test_model.py, at all 256 pixels.

======  ===========================================  ======  ======  ============
Tile    Pixel (0, 0)                                 alpha   weight  All pixels
======  ===========================================  ======  ======  ============
3       DX 16,008, DY -120, A 488, C 0, q 488        37      591     575 to 591
4       DX 9,608, DY 9,608, A 129, C 129, q 258      93      1487    1439 to 1487
======  ===========================================  ======  ======  ============

The model tests also check that the footprint box holds every pixel with
alpha above zero for 300 wide splats centred over 512 pixels off the tile
and for the 16 records of tile 8. With the earlier radius rule patched into
the model, 146 of them lose lit pixels and tiles 3 and 4 are culled.

2. RTL before f0d8c62
=====================

The bench ran on a copy of the clone at 1de3a15 whose rtl/ was that of
commit 4641d6f, with ``signoff run signoff/vsu.toml --only
lock,design,bench``. The ``random`` run stopped at tile 3, where the RTL
culled the record and sent the residuals alone:

.. code-block:: text

   ERROR at 678000 ps (core cycle 713, phase p0): east beat 142 (tile 3) mismatch
     expected P last 0 subtile 00 id 0f03 weight 24f24f24f24f24f24f24f24f
     got      T last 0 subtile 00 id 0000 weight ffffffffffffffffffffffff
   BENCH FAIL

The other eleven runs passed. Tiles 4, 6, 7 and 8 of the cases of 346819b,
each run alone as the ``random`` case on the same RTL (cases that were not
kept), failed at their first beat. Tiles 4 and 8 sent no pair beat, as
below for tile 4. Tile 7 lost the corner record at (-32768, 128), and
tile 6 lost subtile 00 of its first carry splat.

.. code-block:: text

   ERROR at 342000 ps (core cycle 360, phase p0): east beat 0 (tile 0) mismatch
     expected P last 0 subtile 00 id 0f04 weight 5cf5cf5cf5cf5cf5cf5cf5cf
     got      T last 0 subtile 00 id 0000 weight ffffffffffffffffffffffff

3. Mended RTL
=============

On the RTL of f0d8c62 with the cases of 1de3a15 all twelve runs pass, with
``bench_pair_rate_pct`` 97. The ``random`` run compares 4,236 beats over 17
tiles.

==============================  =========================  =====================
Run                             RTL of 4641d6f             RTL of f0d8c62
==============================  =========================  =====================
``random``                      FAIL, tile 3, beat 142     PASS, 4,236 beats
tiles 4, 6, 7, 8 alone          FAIL, first beat           not run alone
other eleven runs               PASS                       PASS
==============================  =========================  =====================

4. Coverage and mutants
=======================

``signoff run signoff/vsu.toml --only lock,design,bench,coverage,mutants
-j 6`` on 346819b passed with 27 of 30 mutants caught over all modules. It
left survivor 7, a group propagate of bits 15 to 18 stuck at 1 in lane 2's
final sum (rtl/vsu_lane.sv line 96). That node matters only where a borrow
through the sum stops at bit 15 or 16. A + C >= B holds for every record
with a footprint, so q is negative only by truncation, and in a scratch
model of the adder no record of the cases gave that borrow. Tile 9 was
added for it. The same command on
1de3a15 passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 258 s

=========================  ======================  ======================
Figure                     346819b                 1de3a15
=========================  ======================  ======================
Lines                      99.802% (1007 of 1009)  99.802% (1007 of 1009)
Branches                   98.677% (522 of 529)    98.677% (522 of 529)
Mutants, all modules       27 of 30                28 of 30
Mutants, control           15 of 20                15 of 20
=========================  ======================  ======================

Mutant 7 now fails the ``random`` run at east beat 2193, a borrow splat in
tile 9. Survivor 31 is in the changed code, and no case was written for it.
It drops the generate of bits 38 to 45 from the carry into bit 46 of
A + C in lane 2 (rtl/vsu_lane.sv line 94), which changes the sum only when
A + C reaches 2^46. At a pixel of a footprint box the terms are far below
that. The largest A + C at a box pixel over every record of the cases and
20,000 random records is 47,731,360, below 2^26. Survivor 29 and the
control survivors 90, 98, 104, 106 and 108 are the classes answered in
runs/b1_bench_first.rst and runs/b2_bench_lanes_four.rst.

5. Not checked
==============

The borrow tile stops the borrow at bits 12 to 20 only. Bits above 20 need
a conic closer to degenerate than the generator's search found. Synthesis,
gate simulation and layout of f0d8c62 were not run.
