# ==============================================================================
# scan_enable.tcl: scan enable setup out of functional repair
# ==============================================================================

# The flow leaves scan_en free so that shift paths are timed for hold. Its setup at the
# functional period would make repair buffer and clone toward 13,000 SE pins for nothing:
# sign-off holds scan_en at 0 in mode func and times it at 10 ns in mode shift.
set_false_path -setup -from [get_ports scan_en]
