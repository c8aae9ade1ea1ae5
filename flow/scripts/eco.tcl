# ==============================================================================
# eco.tcl: timing repair on the routed database (stage eco, through ORFS's run target)
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [eco_open 5_3_fillcell.odb]

eco_extract 5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_routed.spef
lassign [eco_slacks "routed"] setup hold
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

set electrical_misses [eco_electrical_misses]
puts "eco routed: $electrical_misses slew and capacitance misses"

set port_misses [llength [unbuffered_ports $block]]
puts "eco routed: $port_misses signal ports without a buffer"

source $::env(FLOW_SCRIPTS)/port_leaves.tcl
set wire_ps_per_um 0.3
set leaves_over [balance_port_leaves $::env(ECO_PORT_CLOCK_TOLERANCE) $wire_ps_per_um "eco routed" 0]
puts "eco routed: $leaves_over leaf buffers with port registers over $::env(ECO_PORT_CLOCK_TOLERANCE) ps from the mean"

if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical_misses == 0 && $port_misses == 0
    && $leaves_over == 0} {
  puts "eco: setup, hold, slew and capacitance are met; the routed database is copied unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco_routed.spef $::env(RESULTS_DIR)/5_4_eco_repaired.spef
  exit
}

# ---- state before the repair
set insts_before [eco_signatures $block]

# ---- repair
# The route stage's guides stay in the database. The global router starts in incremental mode
# on them, so that the repairs below mark the nets they change, and only those get new guides.
# Sizing on a routed database read afresh had crashed in the global router's callback
# (addDirtyNet) while the router held no routes in the session; the settling round's repeaters
# went in the same way on kept guides (run r10b).
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
log_cmd global_route -start_incremental
set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set index 0
foreach bterm [unbuffered_ports $block] {
  set index [expr {[buffer_port $block $bterm $port_master $index] + 1}]
}

# Nets that the repairs change need parasitics of their own. Without a source the resizer took
# them as bare pins (EST-0027): in run r8 a NAND2x1 that drove 24 fF at 340 ps of slew read
# 2.5 ps of slack to the repair and -13.3 ps to the extraction. Placement estimates are the
# source, and the routed extraction is read again over them for the nets that stay. Global
# routing estimates fail here (RSZ-0074), since the global router leaves routed nets partly
# unrouted.
estimate_parasitics -placement
read_spef_corners $::env(RESULTS_DIR)/5_4_eco_routed.spef

# ---- port registers near the mean latency
# The tree stage balanced them on placement estimates. Routed, the long tap wires across the
# depth SRAMs put the north depth registers 52.1 ps after the mean at SS in run r18, where the
# estimates had 24.8 ps at most. Their leaves are balanced again on the routed extraction, and
# the changed clock nets get guides with the repairs'.
set moved [balance_port_leaves $::env(ECO_PORT_CLOCK_TOLERANCE) $wire_ps_per_um "eco"]
puts "eco: $moved leaf buffers of port registers fed from another net"

# Slew and capacitance first: the routed wires broke the 320 ps slew limit at clock gate
# enables and scan enables (run r3 before this stage).
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
source $::env(FLOW_SCRIPTS)/vt_plan.tcl
source $::env(FLOW_SCRIPTS)/hold_causes.tcl
vt_report "routed"
if {$setup < $setup_margin} {
  # Buffer removal would take out the tree stage's hold buffers on the same paths.
  vt_free_slvt
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  vt_bar_slvt
  vt_report "after setup repair"
}
set names_before_hold [hold_instance_names]
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
hold_causes "eco stage" $names_before_hold
eco_place_changed $block $insts_before

# ---- routing
# The changed nets get guides by the incremental global route, every other net keeps the route
# stage's, and every signal wire is routed again on them. Routing only the changed nets against
# the kept wires stopped at pins without access points (DRT-1231) at untouched flops in runs r4
# to r8 and in trials on r8's and r9b's databases, and stalled at 467 to 873 markers. New guides
# for every net (runs r8 to r10) routed clean, but left setup 36 ps below a second route on kept
# guides (run r10b) and nets whose far pins missed the slew limit, at a second detailed route's
# cost.
set violations [eco_route_on_guides $block "full"]
if {$violations != 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco_markers.odb
  utl::error FLW 951 "eco: the routed database keeps $violations router violations (5_4_eco_markers.odb, [file tail $::env(REPORTS_DIR)]/5_4_eco_drc.rpt)"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract 5_route.odb $::env(RESULTS_DIR)/5_4_eco_repaired.spef
eco_slacks "after repair"

# The settling round (eco_settle.tcl) follows as a stage of its own. Run from this session, it
# ran beside this session's 26 GB of router memory, and in run r11 the kernel stopped the ECO
# session for want of memory once the round's own detailed route had ended.
report_check_types -max_slew -max_capacitance -violators
