# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) in two slots on four lanes, so at most
one pair every other cycle, at 1.05 GHz in ASAP7, with 13 SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A, routed and repaired, run r20, cells coloured by unit, fill left out](runs/img/vsu_r20_6_final.png)

## Targets and results

Revision A's figures come from run r20, `make signoff-reva` at commit
f0d0130 from an empty work folder, the layout of the present RTL (that of
83e2ef8) and its whole sign-off run (runs/r20_reva.rst). Revision B's come
from run rb5, revision B of r20's frozen netlist from an empty work folder
in a clean clone at commit c7036f2, with its own whole sign-off run
(runs/rb5_revb.rst).

| Target | Specification | Revision A (r20) | Revision B (rb5) |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | setup +11.9 ps at SS, hold +5.2 ps at FF; `scan_en` in shift mode: setup 4.67 ns, hold +1.8 ps | setup +10.5 ps at SS, hold +6.3 ps at FF; `scan_en` in shift mode: setup 6.18 ns, hold +17.2 ps |
| Throughput | pair_rate_pct at least 95, scaled to 8 lanes | 97 | 97 |
| Size | about 50,000 cells (estimate), at most 100,000 | 97,168 at synthesis by sign-off's count, 103,531 in the final database (counted by checks/vt_share.tcl, taps and fill left out) | 103,531 in the frozen netlist by sign-off's count, 102,870 in the final database |
| Utilization | 50% at the start of placement (B: about 55%) | 50.08% at the floorplan, 55.63% final | 54.50% at the floorplan, 59.76% final |
| Outline | about 1.6:1; die area at most 37,360 um2 | 242.352 x 153.360 um, 37,167 um2 | 242.352 x 144.720 um, 35,073 um2, south edge 8.64 um up |
| Pins | B: north, west, east at A's coordinates, south in A's order | 556 pins, floorplan check passed, side pins from revision B's core up | pin check passed on the final database: 447 north, west and east pins at A's coordinates, 109 south pins in A's order |
| SLVT share | at most 25% of cells | 2.05% | 2.13% |
| IR drop | at most 2% per rail | 1.133% on VDD, 1.133% on VSS | 1.168% on VDD, 1.238% on VSS |
| Port registers | within 47.6 ps of the mean clock latency | 29.0 ps at SS | 33.4 ps at SS |
| Clock slew | at most 60 ps at TT | 55.9 ps | 48.7 ps |
| Routing | M1 to M7, no overflow | no overflow, 0 router violations after both detailed routes | no overflow, 0 router violations after both detailed routes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.8% and 98.7%; 28 of 30 and 14 of 20 on the cases of f0d0130, 15 of 20 with the cases of run b5 | 99.8% and 98.7%; 28 of 30 and 15 of 20 on the cases of c7036f2 |

## Status

The present RTL is that of commit 83e2ef8. doc/plan.rst section 11 lists
each change since the RTL freeze with its reason. Revision A of it is
signed off (SIGNOFF PASS, run r20), and the frozen netlist in netlist/ and
the hand-off views in handoff/reva are r20's (doc/plan.rst section 8.5).
Revision B of that netlist is signed off too (SIGNOFF PASS, run rb5), and
the hand-off views in handoff/revb are rb5's. None of the ECO scripts was
written for one layout, so all of them stay in the flow.

Known weaknesses:

- The flow's timer crashes when a port carries input delays against two
  clocks with reference pins and the SDC is read again after the tree
  (runs/r14_reva.rst, section 3). The flow therefore times `scan_en` against
  `core_clk` only, and does not repair hold from it to the `cfg_clk` scan
  flops. That hold slack is +1.8 ps at FF in r20 and +17.2 ps in rb5.
- Sign-off's check of the netlist against the RTL is not a full proof. In
  rb5, 10 of its 40,094 compare points (the `u_digit_double[4]` registers
  of the lanes and others that it names) rest on 20,000 random cycles,
  which showed no difference, and it compares with `scan_en` and
  `scan_mode` at 0 (runs/rb5_revb.rst, section 5).
- Mutant 31 of the mutant check, which drops carries into bit 46 of a
  lane's A + C sum, survives. At every pixel of a footprint box A + C stays
  below 2^34 over the cases (8,726,923,118 at a needle of the random case)
  and below 2^26 over 20,000 random records, so no case reaches it
  (runs/b4_bench_radius.rst, runs/b5_bench_determinant.rst).
- Mutant 98, which clears the sticky bit of P in the footprint determinant,
  survives. That bit is set only when L >= K + 3, where the determinant is
  always negative, so no record reaches it (runs/b5_bench_determinant.rst).

Release 1.0 is not made.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (in
`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3.11 with pytest, and the machine's `signoff` command, which
is the project's sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | Model tests, the bench, coverage and mutants through `signoff`, then synthesis to global placement with the floorplan check and the early sign-off run, and revision B's floorplan and pin check from the frozen netlist |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `settle`, `final` | Flow stages, each saved as a database under build/flow; `eco` repairs the routed database |
| `make ir-probe` | Static drop of the placed design with vectorless activity, to find where the drop lies before routing |
| `make port-latency` | Port registers off the mean clock latency, by leaf buffer, and the tree above the worst (`PORT_LATENCY_DB` picks the stage) |
| `make own-checks` | Four-state reset run, reset fan-out check, and each one's bad input |
| `make signoff` | Both revisions to GDS side by side, the own scripts on each, and both whole `signoff` runs with `--record`. The route and ECO stages and the sign-off runs take one lock in turn, since each needs about 30 GB |
| `make signoff-reva`, `signoff-revb` | One revision's half of the above |
| `make check-scan`, `check-vt`, `check-util` | One own script on the final database (`SCAN_ODB`, `VT_DB`, `UTIL_FINAL_DB` choose another) |
| `make clock-image` | Picture of the clock trees of a stage (`CLOCK_IMAGE_STAGE`, default 6_final) in runs/img |
| `make gate-latency` | Clock latency by clock gate and the worst setup and hold paths (`GATE_LATENCY_DB` picks the stage) |
| `make frozen-netlist FROZEN_RUN=name` | Revision A's final netlist, gzipped into netlist/ with the run and commit that made it |
| `make revb-floorplan` ... `revb-final` | Revision B's stages from the frozen netlist, in build/revb |
| `make check-pins`, `check-pins-bad` | Revision B's pins against revision A's, and the three bad inputs |
| `make handoff REV=reva HANDOFF_RUN=name`, `check-views REV=reva` | Hand-off views of a routed revision, and the own check that holds them to each other |

The test command that CI runs (through `.ci/run`) is
`make -j 5 --output-sync=target FUNCTION_JOBS=6 ci`, which runs the bench,
mutants and own checks beside synthesis and placement.
