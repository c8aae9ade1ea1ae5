# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) per cycle at 1.05 GHz in ASAP7, with 13
SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A routed, run r4 (final database r4n, without the ECO), cells coloured by unit, fill left out](runs/img/vsu_6_final.png)

## Targets and results

Each figure names the run in runs/runs.rst that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | routed, sign-off without the ECO: setup -26.4 ps at SS (39 endpoints), hold -12.2 ps at FF (61 endpoints, mostly scan shift); not met | r4n |
| Throughput | pair_rate_pct at least 95 | 96 | b1 |
| Size | about 50,000 cells (estimate), at most 100,000 | 97,000 at synthesis with LANES = 8 (estimate missed) | s2 |
| Utilization | 50% at the start of placement | 50.1% at the floorplan, 52.3% placed, 57.0% after the clock tree and routed | p6, c3, r3n |
| Outline | about 1.6:1 | 242.784 x 153.360 um, 1.58:1 | p4 |
| Revision B strip | multiple of 2.16 um, at least 5% of the height, free of macros and side pins | 8.64 um, free | p3 |
| SLVT share | at most 25% of cells | 0% of 108,441 cells | r3n |
| Coverage | 90% of lines and branches | passed | m1 |
| Mutants | 26 of 30, 14 of 20 in control | passed; every reachable survivor answered | m1 |
| Routing | M1 to M7, no overflow | routed in M2 to M7, router clean (0 violations) in 70 min at 12 threads; global route without overflow | r4 |
| IR drop | at most 2% static per rail | VDD 1.76%, VSS 1.54% (estimate: macros at their stated powers) | r4n |
| Clock skew at ports | port registers within 5% of the period | 99.6 ps spread at SS against 47.6 ps; not met | r4n |
| Slew | 320 ps | 93 pins over at SS, worst 493.4 ps at clock gate enables; not met | r4n |
| DRC, LVS | kit deck clean, ports on their nets | passed on the old grid: DRC on the 80 of 400 windows that sign-off draws, LVS by tracing metal to pins (the kit has no LVS deck); not yet run on the new grid | r3n |
| Power | reported on the sustained workload | 112.9 mW | r4n |

## Status

Revision A is routed at full size. Its first whole sign-off run
(runs/signoff_r3n.rst) gave SIGNOFF FAIL, with slack, clocks, electrical and
IR drop open. The power grid has since been repaired (runs/r4_make_signoff.rst):
the register files get M5 straps of their own and the macro grids a halo
inside the row keep-out, and static drop on the router's database of run r4
is 1.76% on VDD and 1.54% on VSS, within the 2% limit. Setup misses by 26.4
ps in the lane and axis datapath, hold by 12.2 ps at FF on scan shift paths,
93 pins break the slew limit at clock-gate and test enables, and the port
registers' clock spread is twice its limit. signoff/pending lists each with
its figure.

`make signoff` has run from an empty work folder through detailed routing
(run r4), but not yet to its end. Its ECO stage, which repairs slew, port
buffers, setup and hold on the routed database (flow/scripts/eco.tcl), can
stop in the detailed router's third pass at a pin without an access point
(DRT-1231), and then runs the router again with that cell's nets cleared.
In run r4 it stopped so twice before the retry was mended. Its third
attempt repaired setup to -8.7 ps and hold to +2.9 ps by its own extraction,
but the router left 2,771 violations, mostly clock nets rerouted against the
rails, so that database was not used (runs/r4_make_signoff.rst). The stage
now keeps clock nets' wires, which has not been run yet. DRC and LVS have not been run on the new grid.
The cell count is near twice the plan's estimate of 50,000, and LANES stays
at 8 for the reasons in runs/s1_synthesis_sizing.rst. Revision B is not
started.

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
| `make own-checks` | Four-state reset run, reset fan-out check, and each one's bad input |
| `make signoff` | Every stage to GDS, the whole `signoff` run with `--record`, and the own scripts with their bad inputs: scan shift through every chain, four-state reset run, SLVT share, utilization, floorplan and scan targets, reset fan-out |
| `make check-scan`, `check-vt`, `check-util` | One own script on the final database (`SCAN_ODB`, `VT_DB`, `UTIL_FINAL_DB` choose another) |

The test command that CI runs (through `.ci/run`) is
`make -j 5 --output-sync=target FUNCTION_JOBS=6 ci`, which runs the bench,
mutants and own checks beside synthesis and placement.
