# ==============================================================================
# ir_probe.tcl: static drop of the placed design, worst instances
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Vectorless activity; only where the drop lies is read from this, not its size.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2

foreach net {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/ir_probe_$net.csv
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $voltages

  # Worst ten instances by their distance from the rail's ideal level
  set ideal [expr {$net eq "VDD" ? 0.63 : 0.0}]
  set rows {}
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    lappend rows [list [expr {abs($ideal - $volts) * 1000.0}] $x $y $inst]
  }
  close $file
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    puts [format "ir_probe %s %6.2f mV at (%s, %s) %s" $net {*}$row]
  }
}
