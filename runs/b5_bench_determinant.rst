=====================================================
Run b5: bench cases for the footprint determinant
=====================================================

1. Cases
========

Before commit 83e2ef8 the footprint determinant was formed by shifting the
product with the smaller exponent sum to the larger exponent, and the
shift dropped its low bits. With K = L + 1 Dm read above the true value, so
the box of a needle stopped short of its tip. With L = K + 1 Dm could read 0
for a positive determinant, and the record was culled. Commit 83e2ef8 keeps
two fraction bits and a sticky bit (plan section 3.3). The bench allows
twelve runs, so the new records join the ``random`` case. The tiles below
are new. Tiles 5 to 7 are made by ``exponent_tiles()`` in
model/make_cases.py, hold opaque depth 0xFFFFFF and run at the default
THRESHOLD and BUCKET_SCALE. The thin, carry, far, field-end and borrow tiles
of run b4 follow them as tiles 8 to 12.

=====  ==================================================================
Tile   Records
=====  ==================================================================
5      needle 0x4c8d/0xcfa1/0x5265, opacity 255, centred at
       (-19370, -11499), id 0x0F05. K = 39, L = 38, P = 1,907,105 and
       Q/2 = 1,907,104.5, so the true determinant is 0.5
6      needle 0x44b1/0xc802/0x4ad9, opacity 255, centred at (128, 128),
       id 0x0F06. K = 35, L = 36, P/2 = 1,052,676.5 and Q = 1,052,676
7      43 needles of ``needle_splats()``, listed below
19     twelve occluded needles of ``occluded_needles()``, ahead of the
       cross tile (section 5)
=====  ==================================================================

The sweep of tile 7 is listed below by kind. Each needle's centre puts the
tile on its ridge inside the 1/255 ellipse and inside the reach of alpha
above zero. Where the earlier box ends short of that reach, the aimed kinds
place the tile past it. L = K + 2 gives no positive determinant with a
normal b, because P/4 < 2^20 <= Q. K = L + 2 needs a subnormal a or c to
bring P below 2^20. In the sweep a subnormal a or c makes one half-width
larger than 280,000 pixels, so those needles cross the tile near their
centre, where the earlier box still holds them. A true value below 1/4,
with Dm = 0 and the sticky bit set, takes K - L of 5 or more, and the sweep
uses K = L + 5 with Q mod 32 = 25.

========  ===========  ==========  =====  =====================================
K - L     Earlier Dm   Mantissas   Count  Under the earlier rule
========  ===========  ==========  =====  =====================================
1         1            normal      10     all 10 culled, box off the tile
1         2            normal      5      3 lose lit pixels
1         3            normal      3      none lose a pixel
-1        0            normal      10     all 10 culled, Dm = 0
-1        1 to 3       normal      3      none lose a pixel
1, 2      1 to 3       subnormal   8      none lose a pixel
5         1            subnormal   4      none lose a pixel, radii 65535
========  ===========  ==========  =====  =====================================

The generator asserts that both typed-in records and at least 20 needles
are culled or lose lit pixels under the earlier rule (23 do), and that the
present box holds every pixel of the tile at which the model's alpha of
plan section 3.6 is above zero. That alpha is the one the testbench
compares, and for 111 of the 254 opacities, 128 to 173 among them, it
reaches past the 1/255 ellipse. The model tests check the ellipse itself
(section 4).

The expected weights of tiles 5 and 6 follow plan section 3.6 written out
with whole products in tests/test_model.py, at all 256 pixels. Tile 5
lights eight pixels and tile 6 lights 28, with weights from 15 to 4063.

======  =======  ===============================================  =====  ======
Tile    Pixel    DX, DY, A, C, B, q                               alpha  weight
======  =======  ===============================================  =====  ======
5       (8, 8)   19506, 11635, 3462999233, 3462593270,            6      95
                 6925591584, 919
6       (0, 3)   -120, -72, 33778, 35498, 69255, 21               239    3823
======  =======  ===============================================  =====  ======

Tile 5 gives 63, 95, 47, 95, 15, 47, 95 and 15 at pixels (1,4), (3,5),
(6,7), (8,8), (10,9), (11,10), (13,11) and (15,12).

2. RTL before 83e2ef8
=====================

The bench ran on a copy of the clone at 5330936 whose rtl/ was that of
commit 9b55c78, with ``signoff run signoff/vsu.toml --only
lock,design,bench -j 6``. The ``random`` run stopped at the first beat of
tile 5, where the RTL culled the record and sent the residuals alone:

.. code-block:: text

   ERROR at 922000 ps (core cycle 969, phase p0): east beat 270 (tile 5) mismatch
     expected P last 0 subtile 08 id 0f05 weight 05f00000000000000003f000
     got      T last 0 subtile 00 id 0000 weight ffffffffffffffffffffffff
   BENCH FAIL

The other eleven runs passed. Tiles 6 and 7, each run alone as the
``random`` case on the same RTL (cases that were not kept), failed too.
Tile 6 sent no pair beat. In tile 7 the first 30 beats matched, and beat 30
lacked the pair of needle 0x1F8D (L = K + 1, culled):

.. code-block:: text

   ERROR at 568000 ps (core cycle 597, phase p0): east beat 30 (tile 0) mismatch
     expected P last 0 subtile 0b id 1f8d weight 00000013f01f00030f000000
     got      P last 0 subtile 07 id 1f85 weight 00000000f000000000000000

3. Mended RTL
=============

On the RTL of 83e2ef8 with the cases of 5330936 all twelve runs pass, with
``bench_pair_rate_pct`` 97. The ``random`` run compares 4,622 beats over 21
tiles.

==============================  =========================  =====================
Run                             RTL of 9b55c78             RTL of 83e2ef8
==============================  =========================  =====================
``random``                      FAIL, tile 5, beat 270     PASS, 4,622 beats
tile 6 alone                    FAIL, beat 0               not run alone
tile 7 alone                    FAIL, beat 30              not run alone
other eleven runs               PASS                       PASS
==============================  =========================  =====================

4. Model tests
==============

``python3 -m pytest -q tests`` passes 99 tests at 5330936. The new ones
check the two records above by whole products, a footprint exactly where
the exact ac - b^2 of the decoded conic is positive, Dm/4 within
(true - 1/4, true], and needle radii of at least the half-widths of the
1/255 ellipse in real arithmetic, or 65535. The sign test takes 2,000 nearly
singular records (K - L from -3 to 12, subnormal mantissas and exponent
field 31, 42 of them below 1/4) and 5,000 random ones. Over the 45 needles
the present radii are at least 1.077 times the half-width wherever they do
not saturate, and the earlier ones fall to 0.527.

With the earlier rule patched into the model of a scratch copy, 11 tests
fail and 88 pass. The failures are the seven determinant and needle tests,
the occluded-needle test, the ``random`` case against the model, the
exponent tiles against clamped terms, and the generator, whose assert on
the present box fires.

5. Coverage and mutants
=======================

``make function FUNCTION_JOBS=6`` on a76c9a7 passed with 28 of 30 mutants
caught over all modules and 14 of 20 in control, the least the bar allows.
Two survivors lay in the new code of rtl/vsu_splat_in.sv (line 300).

Survivor 108 holds the shift compare of the sticky bit of Q at 1, so a one
that the shift keeps also sets the sticky bit, and Dm reads one unit low.
That only widens a box, and every lit pixel already lies inside the true
box, so no weight changes. It shows in the cull count alone, where the
wider box reaches a subtile in front of the record. Tile 19 holds twelve
needles with Dm of 2 or 4 and no one shifted out, at depths 0x000401 to
0x000800 behind columns 0 to 2 at 0x000400. Their boxes end in column 2 and
would reach column 3 (depth 0xFFFFFF) with Dm one unit lower. Their
products Q set every bit that a square can set, so the tile catches the
compare held at any bit. Mutant 108 now fails the ``random`` run:

.. code-block:: text

   ERROR at 17842000 ps (core cycle 18742, phase p0): CULLED read 000000f5 after 40 quiet cfg_clk cycles, expected 00f9

Survivor 98 clears the sticky bit of P. No record reaches it. The bit can
be set only when P is shifted by 3 or more (L >= K + 3), because the two
bits appended below P are zero. Then Eb >= 3, so b is normal and
4Q >= 2^22, while P' = 4P >> (L - K) < 2^21. Dm is negative and the record
is culled with the bit set or clear. The same command on 5330936 passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 309 s

=========================  ======================  ======================
Figure                     a76c9a7                 5330936
=========================  ======================  ======================
Lines                      passed, not kept        99.804% (1017 of 1019)
Branches                   passed, not kept        98.682% (524 of 531)
Mutants, all modules       28 of 30                28 of 30
Mutants, control           14 of 20                15 of 20
=========================  ======================  ======================

The other survivors are 29, 31, 90, 99, 105 and 107, the classes answered
in runs/b1_bench_first.rst, runs/b2_bench_lanes_four.rst and
runs/b4_bench_radius.rst. For survivor 31 the largest A + C at a pixel of
a footprint box over the cases is now 8,726,923,118 (needle 0x1F80 of tile
7, below 2^34), still far from the 2^46 it needs. No line or branch of
rtl/vsu_splat_in.sv is left uncovered.

6. Not checked
==============

No record with |K - L| of 1 or 2 and a subnormal mantissa fails under the
earlier rule, for the reason in section 1, so the subnormal needles check
the mended RTL only. Synthesis, gate simulation and layout of 83e2ef8 were
not run here.
