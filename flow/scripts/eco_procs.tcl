# ==============================================================================
# eco_procs.tcl: procedures of the ECO stage (eco.tcl)
# ==============================================================================
# Sourced by eco.tcl and eco_settle.tcl after ORFS's load.tcl.

source $::env(FLOW_SCRIPTS)/spef_corners.tcl

# A routed database of the stage with the constraints as after the tree. Returns the block.
proc eco_open {db} {
  load_design $db 5_1_grt.sdc
  # ORFS's own stages set this each; a run-target script must do it itself. Without it, run
  # r4e's repair used 882 RVT delay cells (HB4xp67) for hold and HB1xp67 as wire buffers,
  # whose 600 ps slew failed sign-off.
  set_dont_use $::env(DONT_USE_CELLS)
  # The scan flops' sizes stay free, as at placement and after the tree.
  unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]

  set ::clock_tree_built 1
  read_sdc $::env(CTS_SDC_FILE)
  source $::env(FLOW_SCRIPTS)/scan_enable.tcl
  set_propagated_clock [all_clocks]
  return [ord::get_db_block]
}

# Extraction runs in a session of its own, since extract_parasitics drops the router's patches
# from the database in memory, and this session writes the database.
proc eco_extract {db spef} {
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_splash -no_init -exit $::env(FLOW_SCRIPTS)/eco_extract.tcl \
    >@ stdout 2>@ stderr
  read_spef_corners $spef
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

# The first index from the given one at which neither the cell nor the net that the two
# format strings name exists. Revision B's netlist already holds revision A's port buffers
# and repeaters, and a taken name made odb return no instance (ODB-0440 in a trial on run
# rb1's routed database).
proc free_index {block inst_format net_format index} {
  while {[$block findInst [format $inst_format $index]] ne "NULL"
         || [$block findNet [format $net_format $index]] ne "NULL"} {
    incr index
  }
  return $index
}

# A buffer between the port and its net, placed at the port and legalised later. Returns the
# index of the name taken.
proc buffer_port {block bterm master index} {
  set net [$bterm getNet]
  set index [free_index $block port_buffer_%d port_buffer_%d_net $index]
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
  return $index
}

# LVT and SLVT masters share footprint and pins, so a Vt swap leaves the signature as it was:
# the cell neither moves in legalisation nor has its nets routed again.
proc inst_signature {inst} {
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {_ASAP7_75t_VT} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

# Signatures of every placed cell but fill, by name
proc eco_signatures {block} {
  set signatures [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set signatures [$inst getName] [inst_signature $inst]
    }
  }
  return $signatures
}

# Legalises the cells that are new or changed against the signatures, each with a site clear
# on either side, while every other cell stays where it is, and returns them. In run r3 a free
# legalisation moved 5,637 cells.
proc eco_place_changed {block before} {
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [inst_signature $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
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
  return $moving
}

# Slew and capacitance misses by the loaded parasitics
proc eco_electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

# Every signal wire removed
proc eco_clear_wires {block} {
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Detailed routing up to the given pass, the router's markers written to the report. Returns
# the violation count, or -1 where a pin without an access point (DRT-1231) stopped it.
proc eco_detailed_route {label passes} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $passes -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231|does not have access point} "$message\n$route_log"]} {
      puts "eco $label: routing stopped at a pin without an access point: $message"
      return -1
    }
    utl::error FLW 953 "eco $label: detailed routing stopped: $message"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {[llength $counts] == 0} {
    utl::error FLW 952 "eco $label: the router's log gives no violation count"
  }
  set violations [lindex $counts end]
  puts "eco $label: routing ended with $violations violations"
  return $violations
}

# Ends the incremental global route that the caller started, so that the changed nets get
# guides and every other net keeps its own, then routes every signal wire again on them.
# Returns eco_detailed_route's count.
proc eco_route_on_guides {block label} {
  log_cmd global_route -end_incremental
  set cleared [eco_clear_wires $block]
  puts "eco $label: the wires of all $cleared routed nets removed, guides kept"
  log_cmd pin_access
  return [eco_detailed_route $label 64]
}

# ---- settling round after the full route
# The full route can leave a wire so slow that its far pins miss the slew limit while the
# driver's own pin is well inside it (run r9b: 370 ps against 88 ps). Neither a Vt swap nor
# repair_design mends that, so a repeater goes before the far pins and every signal wire is
# routed again on the kept guides. Routing the changed nets alone stopped at DRT-1231 on
# untouched flops (runs r9e and r9f).

# Input pins over the slew limit by the loaded parasitics, grouped by net name
proc eco_slew_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set loads [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $report] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ([dict exists $loads [$net getName]] && $name in [dict get $loads [$net getName]])} {
      continue
    }
    dict lappend loads [$net getName] $name
  }
  return $loads
}

# Where a net's driver pin lies, in microns: an instance's output pin or a port
proc net_driver_xy {block net} {
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  return {}
}

# One repeater of the named cell in front of the given loads of each net, halfway from the
# driver to the loads' centre, so that the wire is split in two. In run r12 revision B's round
# put each repeater at the centre of its loads; for a net with one far load that left the whole
# wire before the repeater, and two repeater inputs missed the slew limit at sign-off (405 and
# 369 ps against 320 ps). Returns the count.
proc eco_repeaters {block loads cell} {
  set master [lindex [get_lib_cells */$cell] 0]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set count 0
  dict for {net_name pins} $loads {
    set index [free_index $block eco_repeater_%d eco_repeater_net_%d $index]
    set sx 0.0
    set sy 0.0
    foreach name $pins {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set lx [expr {$sx / [llength $pins] / $dbu}]
    set ly [expr {$sy / [llength $pins] / $dbu}]
    set driver [net_driver_xy $block [$block findNet $net_name]]
    if {[llength $driver] == 2} {
      lassign $driver dx dy
      set x [expr {($dx + $lx) / 2.0}]
      set y [expr {($dy + $ly) / 2.0}]
      set driver_text [format "(%.1f, %.1f)" $dx $dy]
    } else {
      # no driver pin found: at the loads' centre
      set x $lx
      set y $ly
      set driver_text "not found"
    }
    insert_buffer -buffer_cell $master -net [get_nets $net_name] -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
    puts [format "eco settle: eco_repeater_%d on %s before %s at (%.1f, %.1f), driver at %s, loads' centre at (%.1f, %.1f)" \
      $index $net_name $pins $x $y $driver_text $lx $ly]
    incr index
    incr count
  }
  return $count
}

# Returns the count of repeaters placed and routed, 0 where no input pin missed, or -1 where
# routing did not end clean.
proc eco_settle {block cell} {
  set loads [eco_slew_loads]
  puts "eco settle: [dict size $loads] nets with input pins over the slew limit"
  if {[dict size $loads] == 0} {
    return 0
  }
  set before [eco_signatures $block]
  remove_fillers
  global_route -start_incremental
  set count [eco_repeaters $block $loads $cell]
  eco_place_changed $block $before
  puts "eco settle: $count repeaters"
  set violations [eco_route_on_guides $block "settle"]
  if {$violations != 0} {
    return -1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return $count
}
