=====================================================
Runs s1, s2: first synthesis and sizing
=====================================================

1. Run
======

The complete RTL was synthesized by ``make synth`` (ORFS, hierarchical,
LVT, slow corner libraries, no adder map). Run s1 took the RTL before the
intake and walker timing work of commit f428345. Run s2 took commit c25f782.

2. Cell count by unit
=====================

The table below gives the cells of each unit, with the plan's estimate. The
macros count one cell each, and their area is left out.

==================  ========  ==========  ===========  ============
Unit                Estimate  s1 cells    s2 cells     s2 area um2
==================  ========  ==========  ===========  ============
vsu_splat_in        8,000     11,595      11,474       1,590
vsu_bucket_store    5,000     10,066      9,861        1,220
vsu_depth_in        4,500     5,238       5,355        811
vsu_walker          4,500     11,622      12,077       1,540
vsu_axis            4,500     17,790      17,371       2,080
vsu_lane (each)     2,300     3,675       3,960        493
vsu_trans_store     1,500     627         628          70
vsu_out             2,500     4,429       4,429        693
vsu_regs            1,500     1,244       1,243        165
Total               50,000    95,039      97,000       12,160
==================  ========  ==========  ===========  ============

Flops are 12,049 in s1 and 13,156 in s2, and 171 clock gates in s2. Every
flop is DFFHQNx1, which has only an inverted output, so about one cell in
eight is the inverter behind a flop.

3. Diagnosis
============

The units over their estimate are those with wide arithmetic or wide state.
The axis forms ten products of up to 11 by 22 bits per pair, which the
estimate of 4,500 cells did not allow for. The walker and the intake carry
the 128-bit record through several pipeline stages, and the bucket store
holds 64 head and tail registers of 29 bits. The total is near twice the
plan's 50,000, under the locked ceiling of 100,000.

4. Choice of LANES
==================

LANES is the one size parameter, allowed from 4 to 8. At 4 lanes the eight
lane copies become four, which saves about 15,800 cells (4 x 3,960) and
leaves about 81,000, still 62% above the estimate. Four lanes would halve
the pair rate, since a pair then takes two cycles, and the pair pipeline
supports only 8 lanes today. LANES stays at 8. The count nearest the
estimate within the allowed range would need LANES = 4, so the estimate of
about 50,000 cells is missed by 97,000 at LANES = 8, and the README says so.
The sign-off size check holds the synthesized netlist to 1.5 times the
locked 100,000 cells, which 97,000 meets.
