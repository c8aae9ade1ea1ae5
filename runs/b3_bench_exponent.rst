=====================================================
Run b3: bench cases for the full-width exponent
=====================================================

1. Cases
========

The bench allows twelve runs, so the new records open the ``random`` case
rather than forming runs of their own. Its first six tiles, made by
``exponent_tiles()`` in model/make_cases.py, hold the records below. The
seven tiles after them are those of the earlier case.

=====  ==================================================================
Tile   Records
=====  ==================================================================
0      long splat 0x3C01/0xBBFF/0x3C01 centred at (-384, -384), id 0x0F02
1      thin splat 0x690c/0xe775/0x658b centred at (179, 185)
2      broad splat 0x0470/0x880b/0x0be6 centred at (4371, 3929)
3      24 thin splats, sigma 10 to 45 pixels along and 0.55 to 1 across,
       over the half-turn, centres up to 24 pixels off the tile
4      six broad splats, one for each column and row term, whose joined
       halves carry through ten or more bits of the high half
5      twelve far centres and the four corner centres of the record format
=====  ==================================================================

The model checks every pixel of these tiles against the exponent written
out with integers in tests/test_model.py, and the weights of the three
single records against their expected figures: 1679 at pixel (0,0) of the
long splat with 74 lit pixels along the diagonal, none at subtile 22 pixel 4
of the thin splat, and 895 at pixel (0,0) of the broad splat.

2. Frozen RTL
=============

The bench of commit 4eeaa95 on the RTL before 429c458 failed three runs.
The ``random`` run stopped at its first beat, the long splat's pair:

.. code-block:: text

   ERROR at 342000 ps (core cycle 360, phase p0): east beat 0 (tile 0) mismatch
     expected P last 0 subtile 00 id 0f02 weight 0bf39f62f3cf0000cf3cf68f
     got      T last 0 subtile 00 id 0000 weight ffffffffffffffffffffffff
   BENCH FAIL

The ``workload`` and ``backpressure`` cases, generated again with the
mended model, failed on thin rotated splats whose terms had saturated
(east beats 1547 and 725). The other nine runs passed. The thin and broad
records, run alone by the same bench binary on cases that were not kept,
gave 159 and 2463 where the model gives 0 and 895.

3. Mended RTL
=============

On commit 429c458 all twelve runs pass, with ``bench_pair_rate_pct`` 97.
The ``random`` run compares 2,523 beats over 13 tiles.

4. Mutants
==========

The mutant check on commit ad05dac left one survivor in the new code,
number 34, in the join of the two product halves of a column term
(rtl/vsu_axis.sv line 83). It inverts one propagate term of the prefix
adder, which changes the term only when a carry leaves bit 11 of the high
half and bits 16 to 19 of it are all ones. No record of the earlier cases
did that for a column term, so tile 4 above was added. Placed by hand in
each of the six joins, the mutant now fails the ``random`` run in tile 4:

.. code-block:: text

   ERROR at 2226000 ps (core cycle 2339, phase p0): east beat 475 (tile 4) mismatch
     expected P last 0 subtile 01 id 7a44 weight 1df1cf1cf1bf1cf1bf1bf1af
     got      P last 0 subtile 01 id 7a44 weight 1df1cf1cfd0f1cf1bf1bfc9f

The check run again on commit 0192dcd passed and catches 34 with the
``random`` run. It leaves survivor 35 over all modules and 90, 98, 104, 106
and 108 in control logic. These are the classes answered in
runs/b1_bench_first.rst and runs/b2_bench_lanes_four.rst (35 is b2's 28).

5. Not checked
==============

Seven other single-bit changes of line 83 still pass the ``random`` run in
the model. They were not run against the other cases.
