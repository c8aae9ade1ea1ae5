# ==============================================================================
# eco.tcl: timing repair on the routed database (stage eco, through ORFS's run target)
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
# ORFS's own stages set this each; a run-target script must do it itself. Without it, run r4e's
# repair used 882 RVT delay cells (HB4xp67) for hold and HB1xp67 as wire buffers, whose
# 600 ps slew failed sign-off.
set_dont_use $::env(DONT_USE_CELLS)
# The scan flops' sizes stay free, as at placement and after the tree.
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]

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

# Signal ports whose net reaches a cell other than a buffer. The scan stitch connects scan
# ports straight to flops after the flow has buffered the ports.
proc unbuffered_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# A buffer between the port and its net, placed at the port and legalised later
proc buffer_port {block bterm master index} {
  set net [$bterm getNet]
  set name "port_buffer_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] buffered by $name"
}

# LVT and SLVT masters share footprint and pins, so a Vt swap leaves the signature as it was:
# the cell neither moves in legalisation nor has its nets routed again.
proc inst_signature {inst} {
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {_ASAP7_75t_VT} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

eco_extract 5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_routed.spef
lassign [eco_slacks "routed"] setup hold
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
set electrical_misses [regexp -all {VIOLATED} $electrical]
puts "eco routed: $electrical_misses slew and capacitance misses"

set port_misses [llength [unbuffered_ports $block]]
puts "eco routed: $port_misses signal ports without a buffer"

if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical_misses == 0 && $port_misses == 0} {
  puts "eco: setup, hold, slew and capacitance are met; the routed database is copied unchanged"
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

# ---- repair
remove_fillers
set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set index 0
foreach bterm [unbuffered_ports $block] {
  buffer_port $block $bterm $port_master $index
  incr index
}
# Sizing on a routed database read afresh crashed in the global router's callback
# (addDirtyNet) until the global router had routed the design in this session.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
log_cmd global_route -congestion_iterations 30

# Nets that the repairs change need parasitics of their own. Without a source the resizer took
# them as bare pins (EST-0027): in run r8 a NAND2x1 that drove 24 fF at 340 ps of slew read
# 2.5 ps of slack to the repair and -13.3 ps to the extraction. Placement estimates are the
# source, and the routed extraction is read again over them for the nets that stay. Global
# routing estimates fail here (RSZ-0074), since the global router leaves routed nets partly
# unrouted.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef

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
# Only new and resized cells move, each with a site clear on either side. In run r3 a free
# legalisation moved 5,637 cells.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_signature $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend moving $inst
  }
}
foreach inst $moving {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---- routing
# Every signal wire is routed again on new guides, as in the route stage. Routing only the
# changed nets against the kept wires stopped at pins without access points (DRT-1231) at
# untouched flops in runs r4 to r8, and when that was mended it stalled at 467 to 773 markers.
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: the wires of all $cleared routed nets removed"

log_cmd pin_access
log_cmd global_route -congestion_iterations 30

utl::teeStringBegin
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
set route_log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  utl::error FLW 952 "eco: the router's log gives no violation count"
}
set violations [lindex $counts end]
puts "eco: routing ended with $violations violations"
if {$violations > 0} {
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
report_check_types -max_slew -max_capacitance -violators
