# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) in two slots on four lanes, so at most
one pair every other cycle, at 1.05 GHz in ASAP7, with 13 SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A, routed and repaired, run r19, cells coloured by unit, fill left out](runs/img/vsu_r19_6_final.png)

## Targets and results

Revision A's figures come from run r19, `make signoff-reva` begun at
commit 400b047 from an empty work folder, with synthesis of the RTL of
f0d8c62 and sign-off at 47676d7 (runs/r19_reva.rst). Revision B's come from
run rb3, which laid it out from r19's frozen netlist to global routing; its
detailed route stopped at a pin that r19 placed on revision B's die edge
(runs/r19_reva.rst, section 6).

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | setup +10.2 ps at SS, hold +5.1 ps at FF (sign-off, r19); scan_en in shift mode: setup 4.83 ns, hold +17.8 ps | -35.6 ps on global-route parasitics (rb3), not routed |
| Throughput | pair_rate_pct at least 95, scaled to 8 lanes | 97 | same netlist |
| Size | about 50,000 cells (estimate), at most 100,000 | 97,025 at synthesis, 103,514 in the final database (r19, counted by checks/vt_share.tcl, taps and fill left out) | not yet routed |
| Utilization | 50% at the start of placement (B: about 55%) | 50.00% at the floorplan, 55.67% final | 54.43% at the floorplan (rb3) |
| Outline | about 1.6:1; die area at most 36,370 um2 | 242.352 x 153.360 um, 37,167 um2, over the locked limit (pending) | 242.352 x 144.720 um, 35,073 um2, south edge 8.64 um up (rb3 floorplan) |
| Pins | B: north, west, east at A's coordinates, south in A's order | 556 pins, floorplan check passed; five west pins below revision B's core (mended check fails) | rb3's detailed route stopped at sp_data[113] on its die edge |
| SLVT share | at most 25% of cells | 2.17% (r19, final database) | not yet routed |
| IR drop | at most 2% per rail | 1.134% on VDD, 1.133% on VSS (r19) | not yet routed |
| Port registers | within 47.6 ps of the mean clock latency | 23.5 ps at SS (r19) | not yet routed |
| Clock slew | at most 60 ps at TT | 56.3 ps (r19) | not yet routed |
| Routing | M1 to M7, no overflow | no overflow, 0 router violations after each of the three detailed routes (r19) | no overflow at global routing (rb3) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (r19): 26 checks passed, die area open (signoff/pending) | not run |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.8% and 98.7%; 28 of 30 and 15 of 20 (r19) | same RTL |

## Status

The RTL was frozen at commit f839ff6 and changed at commits 429c458 and
f0d8c62 (doc/plan.rst section 11). The frozen RTL clamped pixel distances
and saturated the terms of the pair exponent, so a long splat across a tile
lost its weights, a thin one lit pixels far from its axis, and a far centre
moved every weight of the tile (runs/b3_bench_exponent.rst). Before
f0d8c62 a splat wider than 512 pixels got no footprint in tiles more than
512 pixels from its centre. Tiles 3 and 4 of the bench case `random` fail on
the RTL before f0d8c62 and pass on the present one
(runs/b4_bench_radius.rst). Commit 47676d7 registers the same bits of the
axis squares by a cast, for Icarus, and sign-off's equivalence check passed
on it. Shift mode times `scan_en` against both clocks at 10 ns.

Run r19 is the first layout of the present RTL. It carries three changes of
the flow for the misses of run r18 (runs/r18_reva.rst), each traced in
runs/r19_reva.rst:

- M7 straps at a 5.4 um pitch, since the register files lay between straps
  at 10.8 um (drop 2.0106% in r18, 1.134% in r19).
- Leaf buffers moved to their registers and wide leaves split after the
  tree, since a leaf stood 76 um from its registers (clock slew 73.8 ps at TT
  in r18, 56.3 ps in r19).
- The port registers' leaves balanced again on the routed extraction in the
  ECO stage, since routed tap wires across the depth SRAMs put them 52.1 ps
  off the mean in r18 (23.5 ps in r19; the stage found no leaf to move).

Its whole sign-off run gave SIGNOFF OPEN. The only open item is the die
area: the outline follows the 50% starting-utilization rule, and the present
netlist needs 37,167 um2, above the locked 36,370 um2, which was derived from
the netlist before f0d8c62. That item stands in signoff/pending, so SIGNOFF
OPEN is the best verdict either revision can reach until the lock is
restated. The own scripts passed on r19's final database: scan shift
through 16 chains, SLVT share 2.17%, utilization, the floorplan check, the
four-state run and the reset fan-out check.

The frozen netlist in netlist/ and the hand-off views in handoff/reva are
r19's (doc/plan.rst section 8.5; `make handoff REV=reva HANDOFF_RUN=r19`,
and `make check-views REV=reva` passed on them). Revision B was laid out
from the frozen netlist to global routing (run rb3: no overflow, setup
-35.6 ps on global-route parasitics), and its detailed route stopped at
`sp_data[113]`, which r19 had placed on revision B's die edge. Commit 67579b8
starts revision A's side pins at revision B's core and holds the pin check
to it, which r19's pins fail. Revision A must therefore be laid out again
from its floorplan, and the frozen netlist and hand-off views written again,
before revision B can be routed and signed off. Revision B's figures in runs/signoff.csv
(run r13 at 0866a7f) and the hand-off views in handoff/revb (run r13) are of
the RTL before 429c458. None of the ECO scripts was written
for one layout, so all of them stay in the flow.

Known weaknesses:

- The flow's timer crashes when a port carries input delays against two
  clocks with reference pins and the SDC is read again after the tree
  (runs/r14_reva.rst, section 3). The flow therefore times `scan_en` against
  `core_clk` only, and does not repair hold from it to the `cfg_clk` scan
  flops.
- Mutant 31 of the mutant check, which drops carries into bit 46 of a
  lane's A + C sum, survives. At every pixel of a footprint box A + C stays
  below 2^34 over the cases (8,726,923,118 at a needle of the random case)
  and below 2^26 over 20,000 random records, so no case reaches it
  (runs/b4_bench_radius.rst, runs/b5_bench_determinant.rst).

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
| `make check-pins`, `check-pins-bad` | Revision B's pins against revision A's, and the two bad inputs |
| `make handoff REV=reva HANDOFF_RUN=name`, `check-views REV=reva` | Hand-off views of a routed revision, and the own check that holds them to each other |

The test command that CI runs (through `.ci/run`) is
`make -j 5 --output-sync=target FUNCTION_JOBS=6 ci`, which runs the bench,
mutants and own checks beside synthesis and placement.
