# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) in two slots on four lanes, so at most
one pair every other cycle, at 1.05 GHz in ASAP7, with 13 SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A with LANES = 4, routed and repaired, run r7 (make signoff from an empty work folder), cells coloured by unit, fill left out](runs/img/vsu_6_final.png)

## Targets and results

Each figure names the run in runs/runs.rst that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | placed +0.9 ps (ideal clocks); after the tree setup -3.6 ps, hold +7.8 ps; after routing and the ECO setup -18.3 ps, TNS -25.2 ps, hold +0.9 ps (the ECO stage's own extraction); setup not met | p7, c6, r7 |
| Throughput | pair_rate_pct at least 95, scaled to 8 lanes | 97 | b2 |
| Size | about 50,000 cells (estimate), at most 100,000 | 80,679 at synthesis with LANES = 4, the nearest to the estimate within 4 to 8 (97,120 with 8); 79,834 placed, taps left out | s3, p7 |
| Utilization | 50% at the start of placement | 50.03% at the floorplan, 52.39% placed, 57.82% routed and repaired | p7, r7 |
| Outline | about 1.6:1 | 228.528 x 144.720 um, 1.58:1 | p7 |
| Revision B strip | multiple of 2.16 um, at least 5% of the height, free of macros and side pins | 8.64 um against 7.24 um, free | p7 |
| SLVT share | at most 25% of cells | 0% placed, 0% of 91,747 cells routed and repaired | p7, r7 |
| Coverage | 90% of lines and branches | passed | b2 |
| Mutants | 26 of 30, 14 of 20 in control | passed; six survivors, each in a class answered in b1 | b2 |
| Routing | M1 to M7, no overflow | global route without overflow (677,590 um); the router clean before the ECO; after the ECO the router keeps 467 violations of its own | r7 |

## Status

Revision A is placed at full size with LANES = 4 at +0.9 ps of setup slack
(run p7, runs/p7_lanes_four.rst), which meets the placement target, and the
bench, coverage and mutants pass at that size (run b2). Run r7 is
`make signoff` from an empty work folder on that RTL. Its ECO stage ended at
-18.3 ps of setup on its own extraction, and its routed database keeps 467
router violations, as r6's did with 8 lanes (runs/r6_make_signoff.rst).
The sign-off run of r7 had not ended when this was written. Of its checks,
placement, size, structure, LVS, crossings, grid and equivalence pass, and
slack, routing, DRC, IR drop and power are not yet known at LANES = 4.
signoff/pending still carries r6's setup figure.

Routing, IR drop, power, DRC and LVS figures of the 8-lane design are in
runs/r6_make_signoff.rst and no longer describe the RTL. Revision B is not
started.

The RTL is frozen at commit f839ff6 (doc/plan.rst section 11). A later RTL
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
