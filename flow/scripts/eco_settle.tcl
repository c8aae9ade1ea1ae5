# ==============================================================================
# eco_settle.tcl: repeaters on slow wires after the ECO route
# ==============================================================================

# The stage after the ECO stage (through ORFS's run target), on the routed 5_route.odb and the
# ECO stage's extraction of it. In the ECO session the resizer stopped at EST-0104
# (inconsistent parasitics state) once the routed extraction had been read over placement
# estimates (run r10), and run as a child of that session it ran out of memory (run r11).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [eco_open 5_route.odb]
# 5_4_eco_repaired.spef is always the extraction of 5_route.odb as it stands: the ECO stage
# writes it, and this round writes it again after a change.
set spef $::env(RESULTS_DIR)/5_4_eco_repaired.spef
if {![file exists $spef]} {
  utl::error FLW 954 "eco settle: no extraction of 5_route.odb ($spef)"
}
read_spef_corners $spef

source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
set repeaters [eco_settle $block $::env(ECO_REPEATER)]
if {$repeaters < 0} {
  # 5_route.odb stays as the ECO stage wrote it, and sign-off judges what it left
  puts "eco settle: routing did not end clean; the database before the round is kept"
} elseif {$repeaters > 0} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  eco_extract 5_route.odb $spef
  eco_slacks "after settling"
  report_check_types -max_slew -max_capacitance -violators
}
