# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) per cycle at 1.05 GHz in ASAP7, with 13
SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A routed and repaired, run r6 (make signoff from a clean checkout), cells coloured by unit, fill left out](runs/img/vsu_6_final.png)

## Targets and results

Each figure names the run in runs/runs.rst that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | whole sign-off after the ECO: setup -24.0 ps at SS (19 endpoints), hold +1.0 ps at FF (r6); on r4's tree setup was -11.5 ps (r4e); setup not met | r6, r4e |
| Throughput | pair_rate_pct at least 95 | 96 | b1 |
| Size | about 50,000 cells (estimate), at most 100,000 | 97,000 at synthesis with LANES = 8 (estimate missed) | s2 |
| Utilization | 50% at the start of placement | 50.1% at the floorplan, 52.3% placed, 57.2% routed and repaired | p6, c3, r6 |
| Outline | about 1.6:1 | 242.784 x 153.360 um, 1.58:1 | p4 |
| Revision B strip | multiple of 2.16 um, at least 5% of the height, free of macros and side pins | 8.64 um, free | p3 |
| SLVT share | at most 25% of cells | 0% of 109,212 cells | r6 |
| Coverage | 90% of lines and branches | passed | m1 |
| Mutants | 26 of 30, 14 of 20 in control | passed; every reachable survivor answered | m1 |
| Routing | M1 to M7, no overflow | routed in M2 to M7, global route without overflow; router clean in 47 min at 12 threads; after the ECO the router keeps 611 violations of its own, which sign-off's routing check does not report | r6 |
| IR drop | at most 2% static per rail | VDD 1.76%, VSS 1.54% (estimate: macros at their stated powers) | r6 |
| Clock skew at ports | port registers within 5% of the period | 42.1 ps at SS against 47.6 ps, with the leaf moves after the tree; r4's tree had 84.9 ps | r6, r4e |
| Slew | 320 ps | worst 311.5 ps at SS, no pin over, with the ECO's dont-use list; r4e had 17 pins over on five ECO wire buffers of a barred cell | r6, r4e |
| DRC, LVS | kit deck clean, ports on their nets | passed: DRC on the 80 of 400 windows that sign-off draws, LVS by tracing metal to pins (the kit has no LVS deck) | r6 |
| Power | reported on the sustained workload | 113.0 mW at TT | r6 |

## Status

Revision A is routed and repaired at full size, and `make signoff` runs
from a clean checkout to its end in one call (run r6, 202 minutes,
runs/r6_make_signoff.rst). Its sign-off run gives SIGNOFF OPEN: 26 checks
pass, among them DRC, LVS, routing, IR drop, power, clocks, electrical, the
bench, coverage and mutants, and the own scripts pass. Setup is open at
-24.0 ps at SS on 19 endpoints, and stays in signoff/pending. The five
worst paths are 11-bit products of the axis and of lane 7. Hold is met at every corner. The
design is not signed off.

The ECO stage's route in r6 stalled at 611 violations of the router's own,
incrementally and again in full, and the stage went on with a warning.
Sign-off's routing check and its DRC deck on the 80 windows it draws found
nothing there. The markers lie in the densest parts of the placement,
mostly away from the cells that the stage added or resized. The cause is
not found, and nothing is fixed yet. Run r6 was made at
commit 96522d2; later commits change docs and one comment in
flow/scripts/eco.tcl, which makes `make` redo the ECO stage. A setup repair on global routing parasitics
gained 11.6 ps on the estimate and did not close setup (run g1).

The cell count is near twice the plan's estimate of 50,000, and LANES
stays at 8 for the reasons in runs/s1_synthesis_sizing.rst. Revision B is
not started.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | Flow stages, each saved as a database under build/flow; `eco` repairs the routed database |
| `make ir-probe` | Static drop of the placed design with vectorless activity, to find where the drop lies before routing |
| `make port-latency` | Port registers off the mean clock latency, by leaf buffer, and the tree above the worst (`PORT_LATENCY_DB` picks the stage) |
| `make own-checks` | Four-state reset run, reset fan-out check, and each one's bad input |
| `make signoff` | Every stage to GDS, the whole `signoff` run with `--record`, and the own scripts with their bad inputs: scan shift through every chain, four-state reset run, SLVT share, utilization, floorplan and scan targets, reset fan-out. About 3.5 hours on 15 cores and 47 GB (run r6) |
| `make check-scan`, `check-vt`, `check-util` | One own script on the final database (`SCAN_ODB`, `VT_DB`, `UTIL_FINAL_DB` choose another) |

The test command that CI runs (through `.ci/run`) is
`make -j 5 --output-sync=target FUNCTION_JOBS=6 ci`, which runs the bench,
mutants and own checks beside synthesis and placement.
