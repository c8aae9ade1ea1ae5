# ==============================================================================
# eco_settle.tcl: repeaters on slow wires after the ECO route
# ==============================================================================

# Run by eco.tcl in a session of its own on the routed 5_route.odb: in the ECO session the
# resizer stopped at EST-0104 (inconsistent parasitics state) once the routed extraction had
# been read over placement estimates (run r10).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/spef_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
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
