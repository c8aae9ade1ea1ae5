# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) in two slots on four lanes, so at most
one pair every other cycle, at 1.05 GHz in ASAP7, with 13 SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A with LANES = 4, routed and repaired, run r12, cells coloured by unit, fill left out](runs/img/vsu_6_final.png)

## Targets and results

Revision A's figures come from run r12, `make signoff` of both revisions
from a clean checkout at commit 2c96623 in one call
(runs/r12_make_signoff.rst). Revision B's come from run r13, revision B's
flow and whole sign-off run from an empty work folder at commit 0866a7f
(runs/r13_revb_closure.rst).

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | setup +12.8 ps at SS, hold +3.6 ps at FF, both modes met | setup +12.8 ps at SS, hold +0.9 ps at FF, both modes met |
| Throughput | pair_rate_pct at least 95, scaled to 8 lanes | 97 | same netlist, proved equivalent |
| Size | about 50,000 cells (estimate), at most 100,000 | 80,497 at synthesis, 87,298 at the end (taps and fill left out) | 87,390 at the end |
| Utilization | 50% at the start of placement (B: about 55%) | 50.02% at the floorplan, 56.33% final | 55.05% at the floorplan, 61.36% final |
| Outline | about 1.6:1; die area at most 33,250 um2 | 228.528 x 144.720 um, 33,073 um2 | 228.528 x 136.080 um, south edge 8.64 um up |
| Pins | B: north, west, east at A's coordinates, south in A's order | 556 pins, floorplan check passed | pin check passed on all 556 (against revision A's placed pins in r13) |
| SLVT share | at most 25% of cells | 2.23% | 2.33% |
| IR drop | at most 2% per rail | 1.30% | 1.33% |
| Routing | M1 to M7, no overflow | no overflow, 0 router violations | no overflow, 0 router violations |
| Port registers | within 47.6 ps of the mean clock latency | 42.3 ps | 32.8 ps |
| Power | workload | 104.9 mW (estimate: fakeram views) | 104.5 mW (estimate) |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.8% and 98.9%; 29 of 30 and 15 of 20 | same RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |

## Status

Both revisions are signed off, each by its own run. Revision A: run r12,
`make signoff` from a clean checkout at 2c96623 with an empty work folder,
gave SIGNOFF PASS for `vsu` (28 checks), and every own script passed.
Revision A's final database is byte for byte that of run r11t, whose
netlist is the frozen netlist in netlist/. Revision B: run r13, at
0866a7f, rebuilt revision B from the frozen netlist and gave SIGNOFF PASS
for `vsu_revb` (29 checks), and its own scripts passed. runs/signoff.csv
holds the figures of `vsu` from r12 and of `vsu_revb` from r13.
Revision B meets hold at FF by 0.9 ps only, below the 4 to 6 ps that a
top's flat timing can lose (runs/r13_revb_closure.rst, section 5).

Revision B's tree stage now moves a leaf buffer that stands more than
40 um from its registers to them, which cleared r12's clock slew miss at TT,
and the settling round places its repeaters halfway from the driver and
runs a second round while its own route leaves slew misses. In r13 the
pin check held revision B's final database to revision A's placed database
(stage gplace, after which revision A's pins do not move), since revision A
was not routed in that run. The hand-off views of revision A come from r12
and those of revision B from r13, and the view check passes on both.

Release 1.0 is not made. `make signoff` of both revisions took 5 h 54 min
in r12, against the 5 h that a release run is allowed, and revision B's
stages from the clock tree to GDS took 4 h in r13, with two settling rounds. The
detailed route, ECO and settling stages and the sign-off runs take one lock
in turn. `signoff run --release` has not been run on either level.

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
