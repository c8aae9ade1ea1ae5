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
worst setup slack is -110.6 ps (TNS -1,997 ps). Utilization is 58.2% (15,059 um2 of cells,
checks/utilization.tcl).

==================================================  ============
Figure                                              c1
==================================================  ============
Setup WNS at SS                                     -110.6 ps
Setup TNS at SS                                     -1,997 ps
Hold WNS (SS and FF)                                +6.1 ps
Hold buffers                                        10,657
Mean flop latency under each gate (SS, trial copy)  468 to 594 ps
Mean flop latency, ungated tree (SS, trial copy)    539 ps
Register file clock pins (SS)                       up to 761 ps
==================================================  ============

3. Diagnosis
============

The tree builder builds one subtree under each of the 171 clock gates and
one for the ungated registers, then inserts delay buffers (71 here) to
balance them. The SRAM pins then went onto ungated leaves, several of them
at the end of one leaf with 118 fF and 123 ps of wire, and clocked the
transmittance register files about 235 ps after the lane flops that write
them. Hold repair paid for that skew with chains of up to 24 buffers on
each ``wdata_in`` bit. The path below is at FF.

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

The latency ranges above mix corners: ``report_clock_latency`` gives the
minimum at FF and the maximum at SS. Read at SS alone (``arrival_max_rise``
at each flop), the mean latency under each clock gate lies between 468 and
594 ps, and the ungated register tree's mean is 539 ps. The register files'
clock pins, hung on ungated leaves, are the large outlier.

Two further trials changed the netlist around the tree, each in a scratch
session on a copy of the database, and were read at SS after
``repair_design``:

==================================================  ==========  ==========  ==============
Trial                                               Setup WNS   Hold WNS    Gate means (ps)
==================================================  ==========  ==========  ==============
BUFx2 delay ahead of each early gate (55), SRAM     -164 ps     -106 ps     468 to 594
pins from the tree net nearest 60 ps before the
register mean, with a BUFx4 at each pin
The same, after every gate of more than 16 flops    -216 ps     -118 ps     428 to 500
was cloned next to its flops (388 clones)
==================================================  ==========  ==========  ==============

Both moved the worst hold paths off the register files, whose hold misses
fell from 285 ps to under 50 ps, and left scan shift and port input paths
of about 100 ps, which hold repair mends with a few buffers each. Neither
mended the gate enables: the enable of each output-queue entry comes from
``bl_ready`` through about 230 ps of logic after a 475 ps budget, and the
gate's own setup is 65 ps, so its clock may run at most about 150 ps ahead
of the flops. Cloning brought the gated subtrees' spread down to 72 ps but
did not move the gates' clocks later.

5. Next
=======

Run c1 goes on to routing as it is, so that the whole sign-off run shows
every miss. The tree needs its latencies balanced after it is built: delay
buffers ahead of the early gated subtrees, measured leaf by leaf, and the
SRAM clock pins fed from a point of the tree at the latency of the flops
that write them. The clock-gate enables from ``bl_ready`` then have the
gated subtree's depth to spare, about 100 ps, which is what they miss by.
