# ==============================================================================
# eco_extract.tcl: parasitics of a routed database, for eco.tcl
# ==============================================================================
# Run by eco.tcl in a session of its own. Reads ECO_EXTRACT_DB from the results folder and
# writes the extracted parasitics to ECO_SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
