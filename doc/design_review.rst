=====================================================
Ovar-VSU visibility sorter: design review
=====================================================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock, reset and power plans, and the
design's own hazards. Each row below is a fault that a case showed, with the
fix now in the specification and the test or run that covers it.

Bench runs are named by their ``+test`` argument of tb/vsu_tb.sv. Flow
checks are named by their script.

2. Findings
===========

The table below lists every finding in the order in which it was raised.

====  ========  ==========================================  ==========================================  ==============================================
No.   Severity  Failing case                                Fix                                         Test or run
====  ========  ==========================================  ==========================================  ==============================================
R1    serious   One transmittance store serves both tiles.  Residual reads start once the tile's last   Bench ``light_tiles`` (12 light tiles back to
                Waiting for the drain and 32 residual       writes retire. Forwarding, touched bits     back, every tile change checked against the
                reads cost about 42 issue slots a tile,     and saturated flags carry the tile          model) and ``workload`` (FIGURE
                and issuing earlier let tile n + 1 forward  parity. The next tile issues after the      pair_rate_pct)
                tile n's T by subtile number alone.         residual reads, about 32 slots a tile.
R2    minor     The bucket buffer was freed only when the   A bucket buffer is free at the walker's     Bench ``backpressure`` (bl_ready held low for
                residual beats had left, so bl_ready low    last record read, a depth buffer at the     200 cycles at a tile end while the next
                at a tile end held off intake for no        tile's last issue.                          tile's beats must still be accepted)
                reason.
R3    serious   A core reset mid-traffic restarted the      A core reset resets the slice's whole       Bench ``reset_core`` (reset mid-tile on both
                tile counters while the sources kept their  core_clk domain, and the sources restart    streams, traffic restarting at a tile
                place, pairing splat tile n with depth      at a tile boundary. dp_last marks beat 32,  boundary) and ``config_depth`` (dp_last on
                tile n + 1 for ever.                        and a malformed depth tile is discarded     beat 17, and a tile with none on beat 32)
                                                            and counted.
R4    serious   After a core reset the core used default    After either reset the whole register set   Bench ``reset_core`` (non-default values kept
                values while sp_ready was high. After a     is sent again, and sp_ready and dp_ready    across the reset, output order checked
                cfg reset following an even number of       stay low until the core holds a set.        against the programmed bucket scale) and
                writes the toggle did not change, so the                                                ``reset_cfg`` (request in the first cycle
                core kept stale values.                                                                 after release)
R5    serious   sp_ready came from a flop with a            The reset synchronizer's output gates       Bench ``reset_midcycle`` (reset asserted in
                synchronous reset. A reset asserted         sp_ready, dp_ready, bl_valid and cfg_ack    mid-cycle with valid and ready high on every
                mid-cycle left it high at the next edge,    after their flops.                          port, transfers counted)
                so the binner counted a beat that the
                reset discarded.
R6    serious   A 7.3 um strip was short of 5% of 147 um    The strip is the smallest multiple of       Floorplan check (strip height and grid, no
                and off the row and M4 grids, so revision   2.16 um that is at least 5% of the height,  west or east pin and no macro in it).
                B's tracks missed revision A's pins.        and revision B keeps revision A's frame.    Revision B pin check (checks/pin_check.tcl)
R7    serious   Utilization as cells and macros over the    Utilization is cell area over the core      Floorplan check (utilization at placement),
                core gave 52.6% for revision B, not 55%.    less the macros. Record and link banks      figures in runs/
                With the correct definition the core is     stand side by side.
                about 198 x 124 um, where stacked banks
                do not fit.
R8    minor     With the link bank under the record bank    The chase runs in the link banks alone,     Placed timing of the chase path in
                the link-to-address net ran about 120 um.   which face each other. The record banks     runs/p1_placement_timing.rst (413 ps of
                                                            get the address a cycle later.              slack in run p4)
R9    minor     The unit estimates summed to 56,000 cells,  Unit table reconciled to about 50,000.      Cell count by unit at the first synthesis
                and hold repair adds several thousand       Hold buffers measured at the first placed   and placed cell count in runs/
                buffers.                                    run.
R10   minor     Signals were routed on M2 to M7 against     Signal routing within M1 to M7, the         Floorplan check (routing layers)
                M1 to M7.                                   platform routing from M2.
R11   serious   A reset asserted just before a cfg_clk      Two plain flops after each reset            Own reset fan-out check on the netlist
                edge reached the synchronous-reset logic    synchronizer drive every synchronous        (the synchronizer output reaches only the two
                inside its setup window, so part of the     reset, so the whole domain enters reset     flops and the port gates), and bench
                held configuration took the reset and the   on one edge. The direct output only gates   ``reset_cfg``. Zero-delay simulation cannot
                core could capture a mixed set.             the ports. The held data has no reset and   show the mixed capture itself.
                                                            changes only while no handshake is open.
V1    serious   No sign-off verdict existed for LANES = 4.  A whole sign-off run of the LANES = 4       Runs r8 to r10b, r10b's recorded in
                The pending list and the recorded figures   design, recorded, with the pending list     runs/signoff.csv (runs/r10_make_signoff.rst)
                were still those of the 8-lane design.      rewritten from its report.
V2    serious   Setup missed by 24.0 ps at sign-off (r6)    Clock gates ICGx2 in SLVT, tree buffers     Slack check of runs r8 and r10b at SS, and
                and 18.3 ps in the ECO stage (r7), from     swapped to SLVT, setup repair after the     the tree stage's figures of runs c7 and c8
                26 to 59 ps of skew between gated           tree to a 25 ps margin with SLVT swaps,
                subtrees on 20-cell products.               and the ECO's repairs given parasitics
                                                            for the nets they change.
V3    serious   The ECO stage's router kept 467 markers     The ECO stage routes every signal net       ECO stages of runs r8, r9b, r10 and
                (r7) and the stage went on with a warning.  again on the route stage's guides, with     r11t (one route, 0 markers)
                                                            new guides for the nets that it changes,
                                                            and fails on any marker.
V4    minor     The tree stage added 8,428 hold buffers     Hold buffers are counted by cause at        hold_causes lines of runs c7, c8, r8 and r10
                with no account of their causes.            each repair. Scan chains keep one clock     (6,647 in c7 and 4,273 in r10 at the tree)
                                                            gate's flops together in 10 um bins.
V5    minor     The plan's introduction still gave about    The introduction gives the 80,679 cells     Run s3
                50,000 cells.                               of synthesis at LANES = 4 as the planned
                                                            size.
====  ========  ==========================================  ==========================================  ==============================================
