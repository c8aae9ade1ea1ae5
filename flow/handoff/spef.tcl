# ==============================================================================
# spef.tcl: block parasitics at one corner
# ==============================================================================

if {[llength $::env(HANDOFF_LIBS)] == 0} {
  error "no Liberty files given (HANDOFF_LIBS)"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

switch $::env(HANDOFF_PARASITICS) {
  extract {
    # ASAP7 has one set of extraction rules, so every corner gets the same RC
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
  }
  placement {
    # A placed database has no wires to extract, so placement estimates stand in
    source [file join [file dirname [info script]] .. scripts wire_rc.tcl]
    estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
  }
  default {
    error "HANDOFF_PARASITICS is '$::env(HANDOFF_PARASITICS)', not extract or placement"
  }
}
