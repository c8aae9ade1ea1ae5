# Copied from constraints/vsu_shift.sdc by make handoff REV=revb (flow/handoff/publish.sh), run rb5
# ==============================================================================
# vsu_shift.sdc: scan shift mode constraints (ps, fF)
# ==============================================================================

# ==============================================================================
# Clocks
# ==============================================================================

# ---- core_clk and cfg_clk shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Test mode passes the reset ports around their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# ==============================================================================
# Derates and electrical
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==============================================================================
# core_clk interfaces
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ---- scan chains 0 to 14, and the functional ports, at 30% of the period
set core_inputs  [get_ports {sp_valid sp_eot sp_data[*] dp_valid dp_last dp_data[*] bl_ready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {sp_ready dp_ready bl_valid bl_kind bl_last bl_subtile[*] bl_id[*]
                             bl_weight[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ==============================================================================
# cfg_clk interfaces
# ==============================================================================

set cfg_outside [at_mean_arrival cfg_clk]

# ---- scan chain 15 and the register port, at 30% of the period
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay  {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ==============================================================================
# Scan enable
# ==============================================================================

# ---- scan_en at every SE pin and clock gate, against the clock of each
set shift_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 3000 $shift_enable
set_input_delay {*}$core_outside -min 0    $shift_enable
set_input_delay {*}$cfg_outside  -max 3000 -add_delay $shift_enable
set_input_delay {*}$cfg_outside  -min 0    -add_delay $shift_enable

# The tester sets scan_en up against the shift edges of both clocks. Launched against one
# clock, it is bounded to one shift period at the other clock's flops. The crossings below
# take away its hold relation there.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through $shift_enable \
  -to [get_clocks cfg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -through $shift_enable \
  -to [get_clocks core_clk]

# ==============================================================================
# Resets
# ==============================================================================

# core_rst_n asserts asynchronously and in test mode drives the core resets directly. Its
# paths are bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The tester holds core_rst_n steady around the shift clock, so it has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n asserts asynchronously and in test mode drives the cfg resets directly. Its paths
# are bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The tester holds cfg_rst_n steady around the shift clock, so it has no hold relation.
set_false_path -hold -from [get_ports cfg_rst_n]

# ==============================================================================
# Clock crossings
# ==============================================================================

# No chain mixes the clocks. The functional crossings keep their bound from functional mode.
set_max_delay 952 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so held configuration data has no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# No chain mixes the clocks. The functional crossings keep their bound from functional mode.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so held status data has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
