# ==============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ==============================================================================

# CHECK_ODB names the placed database (.odb, or .def read with the platform LEFs),
# CHECK_START_ODB the database that placement started from (2_floorplan.odb beside it by
# default), and CHECK_SETTINGS the flow settings (flow/config.mk by default).

set platform   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set failures   0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc on_grid {value grid} {
  expr {abs($value / $grid - round($value / $grid)) < 1e-6}
}

# Fill, decap, taps and end caps are no standard-cell area.
proc physical_only {master} {
  expr {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# Standard-cell and macro area of a block in um2.
proc cell_areas {block} {
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![physical_only $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc run_checks {} {
  global platform

  # ==============================================================================
  # Inputs
  # ==============================================================================

  set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.mk"}]
  set settings {}
  set handle [open $settings_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
  foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION_TARGET CORE_ASPECT_TARGET
               MACRO_HALO SCAN_CHAINS_CORE SCAN_CHAINS_CFG EDGE_FLOP_DEPTH} {
    if {![dict exists $settings $key]} {
      error "$settings_file does not set $key"
    }
  }

  set design $::env(CHECK_ODB)
  if {[file extension $design] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
      read_lef $lef
    }
    foreach name {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_32x46} {
      read_lef $platform/lef/$name.lef
    }
    read_def $design
  } else {
    read_db $design
  }
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2201*.lib* \
                    $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_211120.lib.gz] {
    read_liberty $lib
  }
  foreach name {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$name.lib
  }
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set die_width  [um [$die dx]]
  set die_height [um [$die dy]]
  set strip [expr {2.16 * ceil(0.05 * $die_height / 2.16 - 1e-9)}]
  set halo  [dict get $settings MACRO_HALO]

  # ==============================================================================
  # Outline
  # ==============================================================================

  set aspect [expr {$die_width / $die_height}]
  set target_aspect [dict get $settings CORE_ASPECT_TARGET]
  verdict outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [on_grid $die_height 2.16]
                        && [on_grid $die_width 0.432] && abs($aspect - $target_aspect) <= 0.1}] \
    [format "die %.3f x %.3f um at (%.3f, %.3f), aspect %.3f" $die_width $die_height \
       [um [$die xMin]] [um [$die yMin]] $aspect]

  set rows_ok [expr {[on_grid [um [$core yMin]] 0.27] && [on_grid [um [$core xMin]] 0.054]}]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {![on_grid [um $y] 0.27] || ![on_grid [um $x] 0.054]} {
      set rows_ok 0
    }
  }
  verdict rows $rows_ok [format "core %.3f %.3f %.3f %.3f, rows on the grid from the die origin" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

  # ==============================================================================
  # Utilization
  # ==============================================================================

  set start_block $block
  set start_file [file join [file dirname $design] 2_floorplan.odb]
  if {[info exists ::env(CHECK_START_ODB)]} {
    set start_file $::env(CHECK_START_ODB)
    if {![file exists $start_file]} {
      error "$start_file does not exist"
    }
  }
  set start_name "this database"
  if {[file exists $start_file]} {
    set start_block [[[odb::read_db [odb::dbDatabase_create] $start_file] getChip] getBlock]
    set start_name [file tail $start_file]
  }
  lassign [cell_areas $start_block] cell_area macro_area
  set start_core [$start_block getCoreArea]
  set core_area [expr {[um [$start_core dx]] * [um [$start_core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set target [expr {100.0 * [dict get $settings CORE_UTILIZATION_TARGET]}]
  lassign [cell_areas $block] placed_area
  verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% in %s (cells %.1f um2, core %.1f um2, macros %.1f um2, target %.0f%%), %.2f%% here" \
       $utilization $start_name $cell_area $core_area $macro_area $target \
       [expr {100.0 * $placed_area / ($core_area - $macro_area)}]]

  set slvt  0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master]} {
      incr cells
      if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
        incr slvt
      }
    }
  }
  verdict slvt [expr {$cells > 0 && $slvt <= 0.25 * $cells}] "$slvt of $cells cells"

  # ==============================================================================
  # Macros
  # ==============================================================================

  set expected {fakeram7_64x256 2 fakeram_256x128 4 fakeram7_256x32 4 fakeregfile_32x46 3}
  set macros {}
  set counts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set count_ok 1
  dict for {name count} $expected {
    if {![dict exists $counts $name] || [dict get $counts $name] != $count} {
      set count_ok 0
    }
  }
  verdict macro_count [expr {$count_ok && [llength $macros] == 13}] "$counts"

  set bad_orient {}
  set bad_place  {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad_orient "[$inst getName]:[$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}
        || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax] || [um [$box yMin]] < $strip} {
      lappend bad_place [$inst getName]
    }
  }
  verdict macro_orient [expr {[llength $bad_orient] == 0}] "R0 or MY only [join $bad_orient]"
  verdict macro_place [expr {[llength $bad_place] == 0}] \
    [format "fixed, inside the core, clear of the %.2f um south strip %s" $strip [join $bad_place]]

  # ---- spacing and pin channels
  set tight {}
  set channel 6.0
  foreach inst $macros {
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    if {$pins_west} {
      set front [list [expr {[um [$box xMin]] - $channel}] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
    } else {
      set front [list [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $channel}] [um [$box yMax]]]
    }
    if {[lindex $front 0] < [um [$core xMin]] - 1e-6 || [lindex $front 2] > [um [$core xMax]] + 1e-6} {
      lappend tight "[$inst getName]:pins at the core edge"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set ox0 [um [$obox xMin]]
      set oy0 [um [$obox yMin]]
      set ox1 [um [$obox xMax]]
      set oy1 [um [$obox yMax]]
      set gap_x [expr {max($ox0 - [um [$box xMax]], [um [$box xMin]] - $ox1)}]
      set gap_y [expr {max($oy0 - [um [$box yMax]], [um [$box yMin]] - $oy1)}]
      if {max($gap_x, $gap_y) < $halo - 1e-6} {
        lappend tight "[$inst getName]~[$other getName]:halo"
      }
      lassign $front fx0 fy0 fx1 fy1
      if {$ox0 < $fx1 && $ox1 > $fx0 && $oy0 < $fy1 && $oy1 > $fy0} {
        lappend tight "[$inst getName]~[$other getName]:pin channel"
      }
    }
  }
  verdict macro_spacing [expr {[llength $tight] == 0}] \
    [format "halo %.1f um, %.1f um in front of every pin edge %s" $halo $channel [join [lsort -unique $tight]]]

  # ---- keep-outs: no row inside a halo, and no legalized cell
  # Global placement leaves cells off the site grid, so there the rows alone keep the halos.
  set dbu [$block getDbUnitsPerMicron]
  set off_grid 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} {
      lassign [$cell getLocation] cx cy
      if {([$core xMin] - $cx) % round(0.054 * $dbu) || ([$core yMin] - $cy) % round(0.27 * $dbu)} {
        incr off_grid
      }
    }
  }
  set intruders 0
  set row_hits  0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $halo + 1e-3}]
    set y0 [expr {[um [$box yMin]] - $halo + 1e-3}]
    set x1 [expr {[um [$box xMax]] + $halo - 1e-3}]
    set y1 [expr {[um [$box yMax]] + $halo - 1e-3}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[um [$rbox xMin]] < $x1 && [um [$rbox xMax]] > $x0 && [um [$rbox yMin]] < $y1 && [um [$rbox yMax]] > $y0} {
        incr row_hits
      }
    }
    if {$off_grid} {
      continue
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set cbox [$cell getBBox]
      if {[um [$cbox xMin]] < $x1 && [um [$cbox xMax]] > $x0 && [um [$cbox yMin]] < $y1 && [um [$cbox yMax]] > $y0} {
        incr intruders
      }
    }
  }
  verdict keepouts [expr {$row_hits == 0 && $intruders == 0}] \
    [expr {$off_grid ? "$row_hits rows inside macro halos (cells not legalized yet)"
                     : "$row_hits rows and $intruders cells inside macro halos"}]

  # ==============================================================================
  # Pins
  # ==============================================================================

  set misplaced {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$bterm getName]
    switch -glob -- $name {
      sp_*    { set want west }
      dp_*    { set want north }
      bl_*    { set want east }
      default { set want south }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend misplaced "$name:unplaced"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {$side ne $want} {
      lappend misplaced "$name:$side"
    } elseif {$side in {west east} && [um [$box yMin]] < $strip} {
      lappend misplaced "$name:strip"
    }
  }
  verdict pin_sides [expr {$ports > 0 && [llength $misplaced] == 0}] \
    "$ports ports, sp_ west, dp_ north, bl_ east, others south, none in the strip [lrange $misplaced 0 9]"

  # ==============================================================================
  # Edge registers
  # ==============================================================================

  source [file join [file dirname [info script]] edge_registers.tcl]
  set depth  [dict get $settings EDGE_FLOP_DEPTH]
  set shared [shared_registers {sp_ dp_ bl_ cfg_}]
  foreach {prefix side} {sp_ west bl_ east} {
    set far   {}
    set total 0
    dict for {port registers} [edge_registers $prefix $shared] {
      foreach register $registers {
        set inst [$block findInst $register]
        set box  [$inst getBBox]
        set center [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set distance [expr {$side eq "west" ? $center : $die_width - $center}]
        incr total
        if {$distance > $depth} {
          lappend far [format "%s:%.1f" $register $distance]
        }
      }
    }
    verdict ${prefix}registers [expr {$total > 0 && [llength $far] == 0}] \
      [format "%d registers within %.1f um of the %s edge %s" $total $depth $side [lrange [lsort -unique $far] 0 4]]
  }

  # ---- output queue: the unit that holds most bl_ registers, in the east 15% of the die
  set parents {}
  foreach register [concat {*}[dict values [edge_registers bl_ $shared]]] {
    dict incr parents [join [lrange [split $register "/"] 0 end-1] "/"]
  }
  set common {}
  set most 0
  dict for {parent count} $parents {
    if {$parent ne "" && $count > $most} {
      set common [split $parent "/"]
      set most $count
    }
  }
  set unit [join $common "/"]
  set inside 0
  set cells  0
  if {$unit ne ""} {
    foreach inst [$block getInsts] {
      if {[string first "$unit/" [$inst getName]] == 0} {
        set box [$inst getBBox]
        incr cells
        if {([um [$box xMin]] + [um [$box xMax]]) / 2.0 > 0.85 * $die_width} {
          incr inside
        }
      }
    }
  }
  verdict output_queue [expr {$cells > 0 && $inside >= 0.95 * $cells}] \
    [format "%d of %d cells of '%s' in the east 15%% of the die" $inside $cells $unit]

  # ==============================================================================
  # Scan chains
  # ==============================================================================

  source [file join [file dirname [info script]] scan_trace.tcl]
  set chained {}
  set by_clock {}
  set broken {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set net   [$port getNet]
    set flops {}
    set end   ""
    while {$end eq "" && [llength $flops] <= 100000} {
      set step [scan_successor $net]
      if {[lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
      } elseif {[lindex $step 0] eq "port"} {
        set end [lindex $step 1]
      } else {
        set end "an open net"
      }
    }
    if {$end ne "scan_out\[$index\]" || [llength $flops] == 0} {
      lappend broken "chain $index ends at '$end' after [llength $flops] flops"
      continue
    }
    set roots [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
    if {[llength $roots] != 1} {
      lappend broken "chain $index mixes $roots"
      continue
    }
    if {[first_stage [lindex $flops end] $roots]} {
      lappend broken "chain $index ends on a synchronizer first stage"
    }
    dict incr by_clock $roots
    foreach flop $flops {
      dict set chained [$flop getName] 1
    }
  }
  set unchained 0
  set plain 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDF} $name] && ![dict exists $chained [$inst getName]]} {
      incr unchained
    }
    if {[regexp {^DFF[HL]QN} $name]} {
      incr plain
    }
  }
  set want_core [dict get $settings SCAN_CHAINS_CORE]
  set want_cfg  [dict get $settings SCAN_CHAINS_CFG]
  set core_chains [expr {[dict exists $by_clock core_clk] ? [dict get $by_clock core_clk] : 0}]
  set cfg_chains  [expr {[dict exists $by_clock cfg_clk] ? [dict get $by_clock cfg_clk] : 0}]
  verdict scan_chains [expr {[llength $broken] == 0 && $core_chains == $want_core && $cfg_chains == $want_cfg
                            && $unchained == 0 && $plain == 0 && [dict size $chained] > 0}] \
    "$core_chains on core_clk, $cfg_chains on cfg_clk, [dict size $chained] flops chained, $unchained scan flops and $plain plain flops outside [lrange $broken 0 3]"

  # ==============================================================================
  # Routing layers and supplies
  # ==============================================================================

  set tech [[ord::get_db] getTech]
  set lowest  [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
  set highest [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 7} {
          lappend above "[$net getName]:[[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend above "[$bterm getName]:[[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict routing_layers [expr {$lowest >= 1 && $highest <= 7 && [llength $above] == 0}] \
    "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], nothing above M7 [lrange [lsort -unique $above] 0 4]"

  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  set supply_pins {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pins "$name:[[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  verdict supplies [expr {$open == 0 && $supply_pins eq {VDD:M7 VSS:M7}}] \
    "$open supply pins open, block pins $supply_pins"
}

# A flop SI or a scan_out port fed by a net, through buffers.
proc scan_successor {net} {
  if {$net eq "NULL"} {
    return {none ""}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set step [scan_successor [[$inst findITerm Y] getNet]]
      if {[lindex $step 0] ne "none"} {
        return $step
      }
    }
  }
  return {none ""}
}

if {[catch run_checks message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}
puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
