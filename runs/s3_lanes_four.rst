=====================================================
Run s3: synthesis at LANES = 4
=====================================================

1. Change
=========

LANES sets the number of pixel lanes and is allowed from 4 to 8. The first
synthesis (runs s1 and s2) counted about 97,000 cells at LANES = 8, near
twice the plan's estimate of 50,000, so the count nearest the estimate is
reached at LANES = 4. Commit 260c7dc makes the pair pipeline take 4 lanes and
sets LANES = 4. A pair then travels the pipeline as two slots in consecutive
cycles, and the walker issues at most one pair every other cycle
(doc/plan.rst, section 4). The pair rate scaled to 8 lanes is unchanged.

2. Cell count by unit
=====================

The table below compares the synthesis of commit 856541e (LANES = 8, the
synthesis of runs r4 to r6) with that of commit 260c7dc (LANES = 4), both by
``make unit-cells``, which reads synthesis's hierarchical statistics with
flow/scripts/unit_cells.py. Macros count one cell each and their area is
left out. The lane row is the sum over its copies.

==================  ========  ==========  ==========  ===========  ===========
Unit                Estimate  LANES = 8   LANES = 4   Area, 8      Area, 4
                              (cells)     (cells)     (um2)        (um2)
==================  ========  ==========  ==========  ===========  ===========
vsu_splat_in        8,000     11,722      11,526      1,612.4      1,591.8
vsu_bucket_store    5,000     9,869       9,869       1,204.1      1,204.1
vsu_depth_in        4,500     5,421       5,421       822.7        822.7
vsu_walker          4,500     12,077      12,077      1,539.0      1,539.0
vsu_axis            4,500     17,376      17,376      2,083.9      2,083.9
vsu_lane (all)      18,400    33,423      16,693      4,135.6      2,067.0
vsu_trans_store     1,500     632         625         70.6         69.7
vsu_out             2,500     4,531       4,418       682.5        684.3
vsu_regs            1,500     1,272       1,272       170.0        170.0
Total               50,000    97,120      80,679      12,442.4     10,419.3
==================  ========  ==========  ==========  ===========  ===========

Four lanes save 16,441 cells and 2,023 um2, about 4,180 cells and 517 um2 a
lane. The pair pipeline's own logic outside its units grew from 720 to
1,325 cells, for the half selects and the held half-0 weights and done bits. The intake's count moved by 196 cells with its
RTL unchanged, so unit counts carry about 2% of noise from synthesis. The
total at LANES = 4 is still 61% above the estimate, within the locked
ceiling of 100,000.

3. Result
=========

The bench passes its runs at LANES = 4 with ``FIGURE pair_rate_pct 97``. The
placed figures of this netlist are in runs/p7_lanes_four.rst.
