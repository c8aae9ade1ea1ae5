=====================================================
Run b1, m1: first bench, coverage and mutants
=====================================================

1. Run
======

The complete RTL was run through the sign-off tool's function group at
commit 0b408c3, with the ten bench runs of design.json and the cases written
by model/make_cases.py.

.. code-block:: text

   signoff run signoff/vsu.toml --only lock,design,bench
   signoff run signoff/vsu.toml --only mutants,coverage -j 4

2. Result
=========

Every bench run passed at the first build of the complete RTL. The workload
run measured the throughput figure below.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 32 s
   figures: bench_pair_rate_pct=96
   PASS  coverage     3 of 3 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 1207 s

The mutant bars were met, with eight survivors. Each was answered by a
sharper bench check or a new record pattern, or shown to be out of reach of
every input that doc/interface.rst allows. The table below gives the outcome
of each, checked on a mutated copy of the RTL.

========  ==============================================  =============================================
Survivor  Change                                          Outcome
========  ==============================================  =============================================
7         vsu_regs write enable inverted                  Caught: noise on cfg_we, cfg_addr and
                                                          cfg_wdata while cfg_req is low fails all runs
19        opacity bit 0 stuck in the cut-off table        Caught: records whose cull differs between
                                                          an even and the next odd opacity, in
                                                          ``overflow_empty`` (CULLED and the 512 limit)
108       cfg synchronizer first stage without reset      Caught: every request must complete at its
                                                          exact edge, the sixth after a cfg release
21        bucket head valid bit written wrong at reset    Gone with the memory it sat in, and cleared
                                                          before any read in the earlier RTL
26        record bank write with a read in the same       Out of reach: a buffer is read only while
          cycle                                           walked and written only while filled, at
                                                          least 55 cycles apart in every run
90, 98,   configuration sent, or captured, more often     Out of reach: only the current values are
104       than needed                                     sent, earlier than needed, which section 4.1
                                                          of doc/interface.rst allows
========  ==============================================  =============================================

The run after these changes, with the new run ``depth_compare``, gave the
result below.

.. code-block:: text

   signoff run signoff/vsu.toml --only mutants -j 6
   PASS  mutants   all: 29 caught, 1 proved, 1 set aside, 1 survivor (26)
                   control: 16 of 20 caught, survivors 90, 97, 105, 108

In that draw, 97 and 105 are the capture survivors 98 and 104 above. 108 is
``tile_parity`` stuck at 0 in the intake's admission test, which only drops
``sp_ready`` for one cycle after the first beat of an odd tile and changes
neither the output nor the pair rate.

After the pair pipeline's timing work two more survived. Survivor 24, bit 1
of the cross-term shift stuck at 0, is caught since the ``random`` case has
a tile with one record for each conic_b exponent. Survivor 109, the status
handshake's acknowledge inverted, adds one cycle to the status latency (10
cfg_clk cycles against a measured 9), which section 4.2 of
doc/interface.rst allows, so no allowed input shows it. The CI draw at
commit 9daefb8 leaves survivors 29 (26 above), 90, 97, 105, 107 (108 above)
and 109, each explained here.

3. Notes
========

The mutant run took 20 minutes on four cores, so CI runs it on twelve. The
bench took 32 seconds of its 40-second budget, which includes the Verilator
build.
