# Ovar-VSU visibility sorter

The visibility sorter (VSU) is the partition of an XR GPU render slice that
culls, buckets and evaluates Gaussian splats per 16x16 pixel tile. It takes
the binner's splat records on the west edge and the resolved opaque depth on
the north edge, and sends eight 12-bit blend weights per splat-subtile pair,
then the residual transmittance of the tile, to the blender on the east edge.
It evaluates one pair (eight pixels) in two slots on four lanes, so at most
one pair every other cycle, at 1.05 GHz in ASAP7, with 13 SRAM macros. doc/plan.rst is the specification and doc/interface.rst the
port and register description.

![Revision A with LANES = 4, routed and repaired, run r11t, cells coloured by unit, fill left out](runs/img/vsu_6_final.png)

## Targets and results

Each figure names the run in runs/runs.rst that produced it. Revision A's
sign-off figures come from run r11t (r11's route-stage database from a
clean checkout at 167ddc0, with the ECO stage of commit 20a3f56, the finish
step and a sign-off run recorded with `--record` at commit 0213697), the
others from r9b and r8 where r11t has none.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 952 ps at SS, 0.63 V, 100 C | setup +12.8 ps at SS, hold +3.6 ps at FF, both modes met | r11t |
| Throughput | pair_rate_pct at least 95, scaled to 8 lanes | 97 | r11t |
| Size | about 50,000 cells (estimate), at most 100,000 | 80,497 at synthesis, 87,298 placed at the end (taps and fill left out) | r11t |
| Utilization | 50% at the start of placement | 50.02% at the floorplan, 56.33% final | r11t |
| Outline | about 1.6:1; die area at most 33,250 um2 | 228.528 x 144.720 um, 1.58:1, 33,073 um2 | r11t |
| Revision B strip | multiple of 2.16 um, at least 5% of the height, free of macros and side pins | 8.64 um against 7.24 um, free | r8 |
| SLVT share | at most 25% of cells | 2.23% of 87,298 cells (4 RVT) | r11t |
| IR drop | at most 2% per rail | 1.30% | r11t |
| Routing | M1 to M7, no overflow | no overflow; 0 router violations after the route and ECO stages | r11t |
| Slew | 320 ps | met | r11t |
| Port registers | within 47.6 ps of the mean clock latency | 42.3 ps | r11t |
| Power | workload | 104.9 mW (estimate: fakeram views) | r11t |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | both checks passed; 99.8% and 98.9%, 29 of 30 and 15 of 20 in r9b | r11t, r9b |
| Revision B | start utilization about 55% | 55.05%; routed with 0 router violations, ECO stage and sign-off not run | rb1 |

## Status

Run r11t gave SIGNOFF PASS for revision A (setup +12.8 ps at SS, hold
+3.6 ps at FF, 29 checks passed), with the ECO stage of commit 20a3f56,
which routes every wire again on the route stage's guides in one detailed
route. r11t is not yet the sign-off that the project asks for: it continues
the route stage of run r11, and its ECO stage, finish step and sign-off run
were started by hand with the stages' own commands. runs/signoff.csv holds
r11t's figures, from a second whole sign-off run on its final database with
`--record` (SIGNOFF PASS, 28 checks).

Run r11 was `make signoff-reva` from a clean checkout at 167ddc0. It
reproduced r10b up to the end of the ECO stage's settling round and was
then stopped by the kernel for want of memory, because the ECO session held
its router's 26 GB while the round routed in a child session. The round is
now a stage of its own (commit 6356c32). No clean `make signoff` at a commit
with both changes has run (runs/r11_make_signoff.rst).

`make signoff` builds and signs off both revisions in one call, with the
detailed route, ECO and settling stages and the sign-off runs taking one
lock in turn. It has not yet run in that form; the measured stage times put
it at about 4 h 30 min. The frozen netlist (netlist/vsu_reva.v.gz) is now
r11t's. Revision B's flow, run from r10b's netlist (run rb2), was routed
with no router violation; its ECO stage and sign-off have not run, and it
must be run again from r11t's netlist. Revision A's hand-off views in
handoff/reva are r11t's, and the own view check passes on them.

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
| `make handoff REV=reva HANDOFF_RUN=name`, `check-views` | Hand-off views of a routed revision, and the own check that holds them to each other |

The test command that CI runs (through `.ci/run`) is
`make -j 5 --output-sync=target FUNCTION_JOBS=6 ci`, which runs the bench,
mutants and own checks beside synthesis and placement.
