=====================================================
Run c1: first clock tree
=====================================================

1. Run
======

Run c1 is ``make cts`` on the placement of run p5 (commit 29f5446). The
tree builder ran with the BUFx12, BUFx8 and BUFx4 list, clock wires
estimated on M5, and the 16 SRAM clock pins held off the tree by
flow/scripts/cts_pre.tcl. flow/scripts/cts_post.tcl then hung each pin on
the register leaf whose driver lay nearest, read the SDC again with the
tree built, and repaired setup and hold at the slow and fast corners.

2. Result
=========

The tree took 64 s and the repair 991 s. Setup repair stopped with 35
endpoints still failing, and hold repair needed 10,657 buffers (3.8% of the
cell area) for 4,926 endpoints.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 71 delay buffers
   [INFO RSZ-0094] Found 144 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4926 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10657 hold buffers.
   worst slack max -84.25
   worst slack min 6.14

Read again at SS with propagated clocks and placement parasitics, the
worst setup slack is -110.6 ps (TNS -1,997 ps) and the latency of core_clk
runs from 240 ps to 761 ps. Utilization is 58.2% (15,059 um2 of cells,
checks/utilization.tcl).

==================================================  ============
Figure                                              c1
==================================================  ============
Setup WNS at SS                                     -110.6 ps
Setup TNS at SS                                     -1,997 ps
Hold WNS (SS and FF)                                +6.1 ps
Hold buffers                                        10,657
core_clk latency, flops and SRAM pins               240 to 761 ps
Flop latency under a clock gate (SS)                about 240 to 450 ps
Flop latency on the ungated register tree (SS)      about 560 ps
==================================================  ============

3. Diagnosis
============

The tree builder builds one subtree under each of the 171 clock gates and
one for the ungated registers, then inserts delay buffers to balance them.
It put six delay buffers (about 150 ps) ahead of the ungated register tree
and none ahead of the gated subtrees, so the gated flops run 100 to 300 ps
ahead of the rest. The SRAM pins then went onto ungated leaves, several of
them at the end of one leaf with 118 fF and 123 ps of wire, and clocked the
transmittance register files 235 ps after the lane flops that write them.
Hold repair paid for that skew with chains of up to 24 buffers on each
``wdata_in`` bit.

.. code-block:: text

   276.6 ^ g_lane[0].u_lane/w_transmittance[0]$_DFF_P_/CLK    (gated, FF)
   ...   24 hold buffers
   577.8 ^ u_trans_store/g_bank[0].u_regfile/u_macro/wdata_in[0]
   388.6 ^ clkbuf_leaf_490_core_clk_regs/Y   (12 loads, 118.2 fF)
   511.4 ^ u_trans_store/g_bank[0].u_regfile/u_macro/wclk

The worst setup paths are the clock-gate enables of the output queue.
``bl_ready`` arrives 475 ps after the mean clock of the east port flops
(566 ps), but the gates themselves are clocked at 307 ps, at the leaf level
of the upper tree:

.. code-block:: text

   1041.6   input external delay (bl_ready)
   1274.9 ^ u_out/g_entry[5].u_gate_entry/icg/ENA
   1259.5 ^ u_out/g_entry[5].u_gate_entry/icg/CLK
    -65.2   library setup time
   -110.6   slack (VIOLATED)

4. Trials on the same placement
===============================

The tree alone was built again in a scratch session with other options,
each read as above before any repair. None balanced the gated and ungated
flops.

=====================================  ============  ==========  ==============
Tree                                   Setup WNS     Hold WNS    Latency (ps)
=====================================  ============  ==========  ==============
c1 options                             -174 ps       -285 ps     240 to 806
``-balance_levels``                    same as c1    same        same
``-delay_buffer_derate`` 0 or 0.5      same as c1    same        same
``-no_insertion_delay``                -91 ps        -211 ps     190 to 615
SRAM pins left on the tree             -188 ps       -138 ps     249 to 662
SRAM pins on a buffer of their own     -184 ps       -214 ps     240 to 708
=====================================  ============  ==========  ==============

5. Next
=======

Run c1 goes on to routing as it is, so that the whole sign-off run shows
every miss. The tree needs its latencies balanced after it is built: delay
buffers ahead of the early gated subtrees, measured leaf by leaf, and the
SRAM clock pins fed from a point of the tree at the latency of the flops
that write them. The clock-gate enables from ``bl_ready`` then have the
gated subtree's depth to spare, about 100 ps, which is what they miss by.
