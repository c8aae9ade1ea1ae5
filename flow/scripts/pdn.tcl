# ==============================================================================
# pdn.tcl: power grid up to M7
# ==============================================================================

# ---- global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cell grid
# M7 straps carry the block pins. M8 and M9 belong to the top. At a 10.8 um pitch the register
# files lay between M7 straps and their pins read 2.01% of static drop at sign-off, against
# under 1% for the cells beside them (run r18). At 5.4 um the flow's own analysis of r18's
# placement put them below the cells' worst (13.3 mV to under 9.3 mV).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 5.4  -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand 34 nm apart and the rule deck asks for 45 nm, so the cut
# pitch is set explicitly.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---- macro grids
# SRAM supply pins are M4 bars across the macro. The core M5 straps cross over them.
# The halo stays inside the 2 um row keep-out: at 2 um the first rail above a macro lost its
# vias to M5 and was fed only from beyond the macro row (run r3n, VSS 3.70%).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

# A register file is 6 um wide, so only one core M5 strap of each supply crossed it, and its
# whole current went through that strap (run r3n, VDD 3.35%). Its own grid has M5 straps at a
# fine pitch, joined to the core M6 straps above. With M6 in this grid too, the core M6 was
# cut over the macro and VDD lost its path to M7.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_32x46} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

