# ==============================================================================
# eco.tcl: timing repair on the routed database (stage eco, through ORFS's run target)
# ==============================================================================
# Reads the routed and filled database, extracts the routed wires, and repairs setup and hold
# at both corners only where they are within ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps). Changed cells are legalised, the wires of every
# net whose pins changed or moved are removed, and those nets are routed again, globally and
# in detail. Writes 5_route.odb, which the final stage reads. A met design is written as read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]

# ---- constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
set_propagated_clock [all_clocks]

# Extraction runs in a session of its own, since extract_parasitics drops the router's patches
# from the database in memory, and this session writes the database.
proc eco_extract {db spef} {
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_splash -no_init -exit $::env(FLOW_SCRIPTS)/eco_extract.tcl \
    >@ stdout 2>@ stderr
  read_spef $spef
}

# Worst setup and hold slack over both corners, in ps, and the setup TNS
proc eco_slacks {label} {
  # OpenSTA gives seconds
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "eco %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" \
    $label $setup $tns $hold]
  return [list $setup $hold]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_signature {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

eco_extract 5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_routed.spef
lassign [eco_slacks "routed"] setup hold
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: setup and hold are met with their margins; the routed database is copied unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ---- state before the repair
set insts_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set insts_before [$inst getName] [inst_signature $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [net_signature $net]
}

# ---- repair
# Nets keep their extracted parasitics; a resized cell changes only its pins' loads.
remove_fillers
global_route -start_incremental
if {$setup < $setup_margin} {
  # Pin swaps and buffer removal rewire nets in ways that are harder to track: sizing,
  # buffering and cloning are enough for the last few picoseconds.
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
    -skip_buffer_removal -verbose
}
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement

# ---- nets to route again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [inst_signature $inst]} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: [dict size $changed] cells new, resized or moved; $rerouted nets routed again"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract 5_route.odb $::env(RESULTS_DIR)/5_4_eco_repaired.spef
eco_slacks "after repair"
