=====================================================
Run b2: bench, coverage and mutants at LANES = 4
=====================================================

1. Result
=========

The bench held its own lane count at 8 after the RTL moved to LANES = 4, so
the workload's pair rate read 49% (half the issue slots) and the run failed.
Commit 07a09e1 takes the count from ``vsu_pkg``. Run b2 is the command below
on that commit, at 3 threads beside a routing run.

.. code-block:: text

   signoff run signoff/vsu.toml --only lock,design,bench,coverage,mutants -j 3
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 440 s
   figures: bench_pair_rate_pct=97

The bench alone took 36 s for its 11 runs. The pair rate is scaled to 8
lanes as doc/plan.rst section 4 states.

2. Survivors
============

The draw leaves six survivors, all in classes answered in
runs/b1_bench_first.rst. They were matched by the tool's descriptions and
were not run again on mutated copies.

========  ================================================  ==============================================
Survivor  Change                                            Class in b1
========  ================================================  ==============================================
28        ``~read_here`` stuck at 1 in a record bank write  26, a write in the same cycle as a read, out
                                                            of reach
90        ``config_dirty`` set on every write               90, configuration sent more often than needed
98, 104   capture condition stuck at 1                      98 and 104, configuration captured more often
                                                            than needed
106       ``tile_parity`` stuck at 0 in the admission test  108 of the second draw, one cycle of
                                                            ``sp_ready``, no change in output or pair rate
108       ``!status_ack`` inverted in the status path       109, one more cfg_clk cycle of status latency
========  ================================================  ==============================================

3. Pair spacing
===============

The two-slot pair changes the distances at which the pair pipeline forwards
transmittance (2 cycles at the least, against 1 with 8 lanes). A twelfth run,
``spacing``, loads a case from model/make_cases.py whose flat records keep
alpha constant over the tile, with a saturated sink subtile and target
subtiles in front of it, so that sink records skipped after the saturation
leave gaps of one cycle or more between target pairs. The bench times the
pair beats on the east port while no beat waits, and fails the run when a
distance of 2, 3, 4, or 5 or more cycles between two pairs on one subtile is
never seen. A distance is left unresolved where a pair with zero weights,
which sends no beat, could lie between.

.. code-block:: text

   signoff run signoff/vsu.toml --only lock,design,bench -j 3
   PASS  bench        16 of 16 items passed, 56 s
   figures: bench_pair_rate_pct=97
   spacing:  COVER same_subtile_distance 2=249 3=80 4=273 5+=786 unresolved=321
   workload: COVER same_subtile_distance 2=11 3=0 4=10 5+=3678 unresolved=5237

The check was seen to fail on ``tests/cases/spacing_bad``, the same case
with two or more sink records between targets and THRESHOLD 0x040, in which
no two pairs on one subtile can issue 2 cycles apart. The bench binary of
the run above was called by hand.

.. code-block:: text

   obj/bench +test=spacing +case=spacing_bad +period_ns=0.952
   COVER same_subtile_distance 2=0 3=94 4=0 5+=443 unresolved=1076
   ERROR at 9887000 ps (core cycle 10386, phase p0): no two pairs on one subtile issued 2 cycles apart
   BENCH FAIL

The mutant draw of section 2 was made before the ``spacing`` run was added,
and was not repeated with it.
