# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) in two slots on four lanes, so at most
one pair every other cycle, at 1.05 GHz in ASAP7, with 13 SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A of the full-width exponent, routed and repaired, run r18, cells coloured by unit, fill left out](runs/img/vsu_r18_6_final.png)

## Targets and results

Revision A's figures come from run r18, `make signoff-reva` begun at
commit 4be993d and finished at 6495d77 (runs/r18_reva.rst), and the coverage and mutant figures from
run b4 at commit 1de3a15 (runs/b4_bench_radius.rst). Revision B has not yet been laid out from the
netlist of the full-width exponent.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | setup +12.3 ps at SS, hold +2.7 ps at FF (sign-off, r18); scan_en in shift mode: setup 5.1 ns, hold +26.3 ps | not yet laid out |
| Throughput | pair_rate_pct at least 95, scaled to 8 lanes | 97 | not yet laid out |
| Size | about 50,000 cells (estimate), at most 100,000 | 93,141 at synthesis, 99,904 in the final database (r18, counted by checks/vt_share.tcl, taps and fill left out) | not yet laid out |
| Utilization | 50% at the start of placement (B: about 55%) | 50.01% at the floorplan | not yet laid out |
| Outline | about 1.6:1; die area at most 33,250 um2 | 239.328 x 151.200 um, 36,186 um2, over the locked limit (pending) | 239.328 x 142.560 um planned, south edge 8.64 um up |
| Pins | B: north, west, east at A's coordinates, south in A's order | 556 pins, floorplan check passed | not yet laid out |
| SLVT share | at most 25% of cells | 2.13% (r18, final database) | not yet laid out |
| IR drop | at most 2% per rail | 2.0106% on VDD (r18, FAIL) | not yet laid out |
| Port registers | within 47.6 ps of the mean clock latency | up to 52.1 ps at SS, 26 of 500 over (r18, FAIL) | not yet laid out |
| Routing | M1 to M7, no overflow | no overflow, 0 router violations after each of the three detailed routes (r18) | not yet laid out |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (r18): clocks (port-register skew 52.1 ps against 47.6 at SS, clock slew 73.8 ps against 60 at TT), ir (2.0106% against 2%) and crossings (shift mode, since mended in signoff/vsu.toml); die area pending | not run |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.8% and 98.7%; 28 of 30 and 15 of 20 (run b4) | same RTL |

## Status

The RTL was frozen at commit f839ff6 and changed at commits 429c458 and
f0d8c62 (doc/plan.rst section 11). The frozen RTL clamped pixel distances
and saturated the terms of the pair exponent, so a long splat across a tile
lost its weights, a thin one lit pixels far from its axis, and a far centre
moved every weight of the tile.
The first tiles of the bench case `random` fail on that RTL and pass on the
present one (runs/b3_bench_exponent.rst). The wider products are built from
carry-save rows (rtl/vsu_multiply.sv), which leave every pipeline stage at
least as much synthesis slack as the frozen RTL's worst stage had
(runs/s4_exponent_width.rst). Commit f0d8c62 raised the footprint radius
limit from 512 to 4,096 pixels, because a wider splat got no footprint in
tiles more than 512 pixels from its centre. Tiles 3 and 4 of `random` fail
on the RTL before it and pass on the present one (runs/b4_bench_radius.rst).
Runs r14 to r18 laid out the RTL before f0d8c62, and no run has yet laid out
the present RTL.
Shift mode now times `scan_en` against both clocks at 10 ns.

The first layouts of the full-width exponent (runs r14 and r15) read setup
-261.8 ps at the routed extraction. The global router had sent long nets,
and the clock tree's nets across the SRAMs, round long detours: the routed
clock reached some leaf buffers 106 ps later than the tree's estimate.
The flow now moves the tree's far taps to their leaf buffers and derates
M2 and M3 by 0.25 and M4 to M7 by 0.10 at global routing, in place of 0.45
and 0.35 on M2 and M3 (runs/g2_grt_detours.rst, doc/plan.rst section 6.1).
Run r18 then read setup +4.4 ps and hold -19.6 ps at the routed extraction,
and the ECO stage left +12.2 ps and -0.3 ps.

Run r18's whole sign-off run passed slack, corners, electrical,
parasitics, equivalence, LVS, grid, routing, power, gate simulation and
the bench, among others. It failed ir: 2.0106% of
static drop on VDD at the third transmittance register file, against 2%,
not traced. It failed clocks: the depth buffer's port
registers are clocked up to 52.1 ps from the mean latency at SS (limit
47.6 ps), and 19 clock pins see 73.8 ps of slew at TT (limit 60 ps). These
need another layout of revision A and were not traced. It also failed
crossings: shift mode now times `scan_en` rather than holding it,
so the tool searched the reset ports' paths in that mode, and no entry
listed them. Commit 40726af lists them for shift mode (scheme `other`,
since scan mode passes the resets through), and `signoff run --only
crossings` on r18's database then passed. The whole run has not been
repeated with that entry, so revision A of the present RTL is not signed
off (runs/r18_reva.rst). The own scripts passed on r18's final database:
scan shift through 16 chains, SLVT share 2.13%, utilization, the floorplan
check, the four-state run and the reset fan-out check.

The outline follows the 50% starting-utilization rule, and the mended netlist
needs 36,186 um2, above the locked die-area limit of 33,250 um2, which was
derived from the earlier netlist. That item stands in signoff/pending, so
SIGNOFF OPEN is the best verdict either revision can reach until the lock
is restated.

Revision A's figures in runs/signoff.csv are run r18's (commit 6495d77,
SIGNOFF FAIL). The hand-off views (handoff/reva from run r12, handoff/revb
from run r13), the frozen netlist in netlist/ and revision B's figures in
runs/signoff.csv (run r13 at 0866a7f) are those of the RTL before 429c458. The frozen netlist is to be written
from revision A's signed-off run of the present RTL, and revision B laid
out again from it. None of the ECO scripts was written for one layout, so
all of them stay in the flow.

Known weaknesses:

- The flow's timer crashes when a port carries input delays against two
  clocks with reference pins and the SDC is read again after the tree
  (runs/r14_reva.rst, section 3). The flow therefore times `scan_en` against
  `core_clk` only, and does not repair hold from it to the `cfg_clk` scan
  flops.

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
