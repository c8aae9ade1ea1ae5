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

# LVT and SLVT masters share footprint and pins, so a Vt swap leaves the signature as it was:
# the cell neither moves in legalisation nor has its nets routed again.
proc inst_signature {inst} {
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {_ASAP7_75t_VT} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

# Boxes binned on a square grid of bin database units, in the dictionary named by var
proc cover_box {var bin box grow} {
  upvar $var boxes
  set x0 [expr {[$box xMin] - $grow}]
  set y0 [expr {[$box yMin] - $grow}]
  set x1 [expr {[$box xMax] + $grow}]
  set y1 [expr {[$box yMax] + $grow}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend boxes "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

# True when a wire has a segment on M1 or M2, or a via from them, over one of the boxes
proc wire_covers {wire boxes bin} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 2} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $boxes "$bx $by"]} {
            continue
          }
          foreach box [dict get $boxes "$bx $by"] {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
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
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [net_signature $net]
}

# ---- clock nets' non-default rules
# The tree's nets carry a double-spacing rule. Against the kept wires the router could not
# meet it again: in run r4 the stage's routing stalled at 1,344 violations, 906 of them on
# such nets against the M1 and M2 rails, although their wires had been clean. The rule is taken
# off before any routing here; the wires keep the spacing they were routed with.
set ndr_nets [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    dict set ndr_nets [$net getName] 1
  }
}
puts "eco: non-default rule taken off [dict size $ndr_nets] clock nets"

# ---- repair
# Untouched nets keep their extracted parasitics. Incremental global routing is not used:
# with -start_incremental, rebuffering found global routes missing for some nets (RSZ-0074),
# and -end_incremental spent over 25 minutes in maze routing on run r3.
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

# Slew and capacitance first: the routed wires broke the 320 ps slew limit at clock gate
# enables and scan enables (run r3 before this stage).
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
source $::env(FLOW_SCRIPTS)/vt_plan.tcl
source $::env(FLOW_SCRIPTS)/hold_causes.tcl
vt_report "routed"
if {$setup < $setup_margin} {
  # Sizing and Vt swaps only: pin swaps and buffer removal rewire nets.
  vt_free_slvt
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
  vt_bar_slvt
  vt_report "after setup repair"
}
set names_before_hold [hold_instance_names]
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
hold_causes "eco stage" $names_before_hold
# Only new and resized cells move: in run r3 a free legalisation moved 5,637 cells, and the
# router then found a moved flop's pin without an access point (DRT-1231).
# New and resized cells also keep a site clear on each side while they are legalised. In run
# r6 the stalled route then kept 611 router violations against r5's 773. The padding does not
# stop DRT-1231: in r6 the pins without access had no changed cell beside them.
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

# ---- nets to route again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [inst_signature $inst]} {
    dict set changed $name 1
  }
}
# Wires of untouched nets on M1 and M2 can cover the pins of a new or resized cell, and the
# router then finds no access point (DRT-1231 in run r3). Such nets are routed again too.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set grow [expr {int(0.054 * $dbu)}]
set boxes [dict create]
dict for {name flag} $changed {
  cover_box boxes $bin [[$block findInst $name] getBBox] $grow
}

# Pin access is worked out with the neighbours in the row, so cells that abut a changed cell
# have their nets routed again as well (DRT-1231 at an untouched flop in run r4).
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells "[$box yMin] [expr {[$box xMin] / $bin}]" $inst
}
set neighbours [dict create]
dict for {name flag} $changed {
  set box [[$block findInst $name] getBBox]
  for {set bx [expr {([$box xMin] - $grow) / $bin}]} {$bx <= ([$box xMax] + $grow) / $bin} {incr bx} {
    if {![dict exists $row_cells "[$box yMin] $bx"]} {
      continue
    }
    foreach other [dict get $row_cells "[$box yMin] $bx"] {
      set obox [$other getBBox]
      if {[$obox xMax] >= [$box xMin] - $grow && [$obox xMin] <= [$box xMax] + $grow} {
        dict set neighbours [$other getName] 1
      }
    }
  }
}
# Clock nets are routed again only for cells that changed themselves (below).
set changed_self $changed
set changed [dict merge $neighbours $changed]

set rerouted 0
set covering 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]

  # A clock net keeps its wires unless its own pins or their cells changed: in run r4 the
  # clock nets of abutting flops and of wires over changed cells, routed again, ended in 1,911
  # spacing faults against the rails.
  set clock [expr {[$net getSigType] eq "CLOCK" || [dict exists $ndr_nets $name]}]
  set cells [if {$clock} {set changed_self} else {set changed}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  set wire [$net getWire]
  if {!$touched && !$clock && $wire ne "NULL" && [wire_covers $wire $boxes $bin]} {
    set touched 1
    incr covering
  }
  if {$touched} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: [dict size $changed] cells new, resized, moved or abutting those; $rerouted nets routed again, $covering of them for wires over those cells"

# Guides for every net again; nets that keep their wires are left as routed by the detailed
# router. The route stage computes pin access ahead of its global route, and its guides routed
# clean. Without it here, the incremental and the full route of r6 and r7 both stalled at the
# same count of markers (611 and 467) in the densest squares.
log_cmd pin_access
log_cmd global_route -congestion_iterations 30
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# A pin that still has no access point names its cell: the wires of every net on that cell
# and of every net over it are removed, and the router runs again. Returns the number of
# violations after the router's last pass.
proc eco_route {block bin route_args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
      if {[llength $counts] == 0} {
        error "eco: the router's log gives no violation count"
      }
      return [lindex $counts end]
    }
    # The router's threads can report several pins before it stops; each one's cell is cleared.
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $route_log]]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error "eco: detailed routing failed ($message)"
    }
    set dbu [$block getDbUnitsPerMicron]
    set boxes [dict create]
    set cells [dict create]
    foreach line $pins {
      # Database names keep the escaped brackets that the message prints
      set pin [lindex [split $line] 1]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: detailed routing failed at $pin, whose cell is not in the database"
      }
      dict set cells [$inst getName] 1
      cover_box boxes $bin [$inst getBBox] [expr {int(0.5 * $dbu)}]
    }
    set cleared 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL"} {
        continue
      }
      set on_cell 0
      foreach iterm [$net getITerms] {
        if {[dict exists $cells [[$iterm getInst] getName]]} {
          set on_cell 1
          break
        }
      }
      if {$on_cell || [wire_covers $wire $boxes $bin]} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: no access point at [dict keys $cells]; $cleared nets on or over them routed again"
  }
}

set violations [eco_route $block $bin $route_args]
puts "eco: incremental routing ended with $violations violations"
# When the rerouted nets do not converge against the kept wires, every signal wire goes and
# the router routes the whole design on the same guides, as the route stage did.
if {$violations > 0} {
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: the wires of all $cleared routed nets removed; the design is routed again in full"
  set violations [eco_route $block $bin $route_args]
  puts "eco: full routing ended with $violations violations"
}
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco_markers.odb
  utl::error FLW 951 "eco: the routed database keeps $violations router violations (5_4_eco_markers.odb, [file tail $::env(REPORTS_DIR)]/5_4_eco_drc.rpt)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract 5_route.odb $::env(RESULTS_DIR)/5_4_eco_repaired.spef
eco_slacks "after repair"
report_check_types -max_slew -max_capacitance -violators
