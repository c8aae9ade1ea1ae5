# ==============================================================================
# timing_model.tcl: Liberty model of the block, func mode
# ==============================================================================

if {[llength $::env(HANDOFF_LIBS)] == 0} {
  error "no Liberty files given (HANDOFF_LIBS)"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ==============================================================================
# View constraints
# ==============================================================================

# write_timing_model counts the clock ports' driving cell into every arc, so the view SDC
# drives the data inputs only. Any other form of set_driving_cell stops the step.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set drives [regexp -all -line {^\s*set_driving_cell\M} $text]
set replaced [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text \
  {\1[all_inputs -no_clocks]} text]
if {$replaced != $drives} {
  error "[expr {$drives - $replaced}] set_driving_cell line(s) in $::env(HANDOFF_SDC) do not end in \[all_inputs\]"
}
set file [open $::env(HANDOFF_VIEW_SDC) w]
puts -nonewline $file $text
close $file

# The model is of functional mode, so scan_en and scan_mode are held at 0
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
# A set_load after read_spef is timed wrongly until the parasitics are read again
read_spef $::env(HANDOFF_SPEF)

# ==============================================================================
# Summary for the run record
# ==============================================================================

report_parasitic_annotation
foreach clock {core_clk cfg_clk} {
  puts [format "handoff %s mean register latency %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts [format "handoff worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "handoff worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ==============================================================================
# Model
# ==============================================================================

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_TOP) \
  $::env(HANDOFF_TIMING_MODEL)
