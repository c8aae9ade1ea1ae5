# ==============================================================================
# place_repair.tcl: setup repair before the clock tree
# ==============================================================================

# Placement leaves a few scan flops at x1 on long wires. Sizing them here keeps placed timing
# within the period's budget, so the tree starts from a design that nearly meets setup.
# The scan flops are dont-use so that synthesis leaves scan to the own swap script. Their
# sizes are freed here, because a flop at x1 is often the weakest driver on a late path.
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]

source $::env(FLOW_SCRIPTS)/scan_enable.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_worst_slack -max

global_connect
