# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) per cycle at 1.05 GHz in ASAP7, with 13
SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A routed and repaired, run r4e (the ECO stage on run r4's routed database), cells coloured by unit, fill left out](runs/img/vsu_6_final.png)

## Targets and results

Each figure names the run in runs/runs.rst that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | whole sign-off after the ECO: setup -11.5 ps at SS (3 endpoints), hold +3.4 ps at FF (r4e); on the c4 tree setup -26.2 ps (20 endpoints), hold met (r5); setup not met | r4e, r5 |
| Throughput | pair_rate_pct at least 95 | 96 | b1 |
| Size | about 50,000 cells (estimate), at most 100,000 | 97,000 at synthesis with LANES = 8 (estimate missed) | s2 |
| Utilization | 50% at the start of placement | 50.1% at the floorplan, 52.3% placed, 57.4% routed and repaired | p6, c3, r4e |
| Outline | about 1.6:1 | 242.784 x 153.360 um, 1.58:1 | p4 |
| Revision B strip | multiple of 2.16 um, at least 5% of the height, free of macros and side pins | 8.64 um, free | p3 |
| SLVT share | at most 25% of cells | 0% of 109,374 cells | r4e |
| Coverage | 90% of lines and branches | passed | m1 |
| Mutants | 26 of 30, 14 of 20 in control | passed; every reachable survivor answered | m1 |
| Routing | M1 to M7, no overflow | routed in M2 to M7, global route without overflow; router clean in 70 min at 12 threads, and again after the ECO (45 min); sign-off's routing check clean | r4, r4e |
| IR drop | at most 2% static per rail | VDD 1.76%, VSS 1.54% (estimate: macros at their stated powers) | r4e |
| Clock skew at ports | port registers within 5% of the period | with the leaf moves after the tree, sign-off's clocks check passes (the project's own report: worst 42.6 ps against 47.6 ps); r4's tree had 84.9 ps | r5, r4e |
| Slew | 320 ps | sign-off's electrical check passes with the ECO's dont-use list; r4e had 17 pins over at SS on five ECO wire buffers of a barred cell | r5, r4e |
| DRC, LVS | kit deck clean, ports on their nets | passed: DRC on the 80 of 400 windows that sign-off draws, LVS by tracing metal to pins (the kit has no LVS deck) | r4e |
| Power | reported on the sustained workload | 113.0 mW at TT | r4e |

## Status

Revision A is routed and repaired at full size. The whole sign-off run on
r4's routed database after the ECO stage (run r4e, runs/r4e_eco_signoff.rst)
gives SIGNOFF OPEN: 25 checks pass, among them DRC, LVS, routing, IR drop,
power, the bench, coverage and mutants; slack, clocks and electrical are
open there (setup -11.5 ps at three endpoints, hold met; port registers'
clock spread 84.9 ps against 47.6; 17 slew pins on five ECO wire buffers of
a cell outside the flow's dont-use list).

Two fixes followed: the clock tree stage moves the leaves of late or early
port registers to a tap near the mean latency (run c4,
runs/c4_port_clock.rst), and the ECO stage applies the flow's dont-use
list. `make signoff` on the new tree (run r5) went through routing, the ECO
stage and the final stage into the sign-off run, whose checks, read before
it ended, pass clocks, electrical, routing and IR and leave setup at -26.2
ps (20 endpoints), hold met. signoff/pending now lists slack alone. In r5
the ECO's route stopped twice at pins without access (DRT-1231) and then
kept 773 violations of the router's own, incremental and in full, which
sign-off's routing check did not find; new and resized cells now get a site
of padding while they are legalised, run on a small block only.

`make signoff` has not yet run from an empty work folder to its end in one
invocation: r4 reached routing that way, r5's work folder was built by
`make` from empty in four invocations (the tree three times while its script
changed, then `make signoff`), and r4e's later stages were run by their
ORFS targets. The cell count is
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | Flow stages, each saved as a database under build/flow; `eco` repairs the routed database |
| `make ir-probe` | Static drop of the placed design with vectorless activity, to find where the drop lies before routing |
| `make port-latency` | Port registers off the mean clock latency, by leaf buffer, and the tree above the worst (`PORT_LATENCY_DB` picks the stage) |
| `make own-checks` | Four-state reset run, reset fan-out check, and each one's bad input |
| `make signoff` | Every stage to GDS, the whole `signoff` run with `--record`, and the own scripts with their bad inputs: scan shift through every chain, four-state reset run, SLVT share, utilization, floorplan and scan targets, reset fan-out |
| `make check-scan`, `check-vt`, `check-util` | One own script on the final database (`SCAN_ODB`, `VT_DB`, `UTIL_FINAL_DB` choose another) |

The test command that CI runs (through `.ci/run`) is
`make -j 5 --output-sync=target FUNCTION_JOBS=6 ci`, which runs the bench,
mutants and own checks beside synthesis and placement.
