# ==============================================================================
# eco_settle.tcl: repeaters on slow wires after the ECO route
# ==============================================================================

# Run by eco.tcl in a session of its own on the routed 5_route.odb: in the ECO session the
# resizer stopped at EST-0104 (inconsistent parasitics state) once the routed extraction had
# been read over placement estimates (run r10).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [eco_open 5_route.odb]
read_spef_corners $::env(ECO_SPEF)

source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
set repeaters [eco_settle $block $::env(ECO_REPEATER)]
if {$repeaters < 0} {
  # 5_route.odb stays as the ECO stage wrote it, and sign-off judges what it left
  puts "eco settle: routing did not end clean; the database before the round is kept"
} elseif {$repeaters > 0} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  eco_extract 5_route.odb $::env(RESULTS_DIR)/5_4_eco_settled.spef
  eco_slacks "after settling"
  report_check_types -max_slew -max_capacitance -violators
}
