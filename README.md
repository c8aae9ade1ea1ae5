# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) per cycle at 1.05 GHz in ASAP7, with 13
SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A after the clock tree, run c2, cells coloured by unit](runs/img/vsu_4_cts.png)

## Targets and results

Each figure names the run in runs/runs.rst that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | -8.9 ps setup at placement, ideal clocks; -13.3 ps setup and +3.8 ps hold after the clock tree, before routing (setup not met) | p6, c3 |
| Throughput | pair_rate_pct at least 95 | 96 | b1 |
| Size | about 50,000 cells (estimate), at most 100,000 | 97,000 at synthesis with LANES = 8 (estimate missed) | s2 |
| Utilization | 50% at the start of placement | 50.1% at the floorplan, 52.3% placed, 57.0% after the clock tree | p6, c3 |
| Outline | about 1.6:1 | 242.784 x 153.360 um, 1.58:1 | p4 |
| Revision B strip | multiple of 2.16 um, at least 5% of the height, free of macros and side pins | 8.64 um, free | p3 |
| SLVT share | at most 25% of cells | 0% | c3 |
| Coverage | 90% of lines and branches | passed | m1 |
| Mutants | 26 of 30, 14 of 20 in control | passed; every reachable survivor answered | m1 |
| Routing | M1 to M7, no overflow | global route without overflow, 22.6% usage; detailed route stopped after its first pass | r2 |
| DRC, LVS, IR drop, power | specification limits | not run yet | |

## Status

Revision A is placed and clock-tree built at full size and is not signed
off. Placed setup timing is within 9 ps of the period (run p6). After the
clock tree of run c3, setup misses by 13 ps at the enables of the pair
pipeline's control gate, and hold is met (runs/c2_clock_tree_sram.rst).
Both routings (r1 on the earlier tree of c1, r2 on c3) passed global
routing without overflow, and each detailed routing was stopped in its
second pass with about 32,000 violations left by the first, so no GDS
exists and the whole sign-off run has not been made.
signoff/pending lists every open item with its reason. The cell count is
near twice the plan's estimate of 50,000, and LANES stays at 8 for the
reasons in runs/s1_synthesis_sizing.rst. Revision B is not started.

The RTL is frozen at commit 856541e (doc/plan.rst section 11). A later RTL
change needs a reason from a report, a review or a failing test, given in
its commit and in runs/.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (in
`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3.11 with pytest, and the machine's `signoff` command, which
is the project's sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | Model tests, the bench, coverage and mutants through `signoff`, then synthesis to global placement with the floorplan check and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, each saved as a database under build/flow |
| `make own-checks` | Four-state reset run, reset fan-out check, and each one's bad input |
| `make signoff` | Every stage to GDS, the whole `signoff` run with `--record`, and the own scripts with their bad inputs: scan shift through every chain, four-state reset run, SLVT share, utilization, floorplan and scan targets, reset fan-out |
| `make check-scan`, `check-vt`, `check-util` | One own script on the final database (`SCAN_ODB`, `VT_DB`, `UTIL_FINAL_DB` choose another) |

The test command that CI runs is `make ci` (through `.ci/run`).
