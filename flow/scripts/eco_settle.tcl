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
# A round judges the slew that the round before it left, its own repeaters' inputs included,
# and the stage ends at the first round with no input pin over the limit or after
# ECO_SETTLE_ROUNDS rounds. In run r12 one round ran and two of its repeaters missed.
set rounds $::env(ECO_SETTLE_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 1} {
  utl::error FLW 955 "eco settle: ECO_SETTLE_ROUNDS is '$rounds', not a count of one or more"
}
set total 0
set round 1
while {1} {
  puts "eco settle: round $round"
  set repeaters [eco_settle $block $::env(ECO_REPEATER)]
  if {$repeaters < 0} {
    # 5_route.odb stays as the round before wrote it, and sign-off judges what it left
    puts "eco settle: round $round: routing did not end clean; the database before the round is kept"
    break
  } elseif {$repeaters == 0} {
    break
  }
  incr total $repeaters
  write_db $::env(RESULTS_DIR)/5_route.odb
  eco_extract 5_route.odb $spef
  eco_slacks "after settling round $round"
  report_check_types -max_slew -max_capacitance -violators
  if {$round == $rounds} {
    set left [dict size [eco_slew_loads]]
    puts "eco settle: $total repeaters in $round rounds; $left nets still with input pins over the slew limit"
    break
  }
  incr round
}
