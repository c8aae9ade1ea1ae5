# Copied from constraints/vsu_func.sdc by make handoff REV=revb (flow/handoff/publish.sh), run rb5
# ==============================================================================
# vsu_func.sdc: functional mode constraints (ps, fF)
# ==============================================================================

# ==============================================================================
# Clocks
# ==============================================================================

# ---- core_clk
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ---- cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# The flow sets SCAN_PORTS_FREE and leaves scan_en and scan_mode free, so shift paths are
# timed and repaired there. Sign-off holds both at their functional value.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  # Scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers are in use in functional operation
  set_case_analysis 0 [get_ports scan_mode]
}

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

# ---- west, splat intake
set sp_inputs  [get_ports {sp_valid sp_eot sp_data[*]}]
set sp_outputs [get_ports sp_ready]
set_input_delay  {*}$core_outside -max 620 $sp_inputs
set_input_delay  {*}$core_outside -min 0   $sp_inputs
set_output_delay {*}$core_outside -max 620 $sp_outputs
set_output_delay {*}$core_outside -min 0   $sp_outputs

# ---- north, opaque depth
set dp_inputs  [get_ports {dp_valid dp_last dp_data[*]}]
set dp_outputs [get_ports dp_ready]
set_input_delay  {*}$core_outside -max 430 $dp_inputs
set_input_delay  {*}$core_outside -min 0   $dp_inputs
set_output_delay {*}$core_outside -max 430 $dp_outputs
set_output_delay {*}$core_outside -min 0   $dp_outputs

# ---- east, blender output
set bl_inputs  [get_ports bl_ready]
set bl_outputs [get_ports {bl_valid bl_kind bl_last bl_subtile[*] bl_id[*] bl_weight[*]}]
set_input_delay  {*}$core_outside -max 475 $bl_inputs
set_input_delay  {*}$core_outside -min 0   $bl_inputs
set_output_delay {*}$core_outside -max 475 $bl_outputs
set_output_delay {*}$core_outside -min 0   $bl_outputs

# ---- south, scan chains 0 to 14 and scan enable, at half the period
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 476 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 476 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ==============================================================================
# cfg_clk interfaces
# ==============================================================================

set cfg_outside [at_mean_arrival cfg_clk]

# ---- south, register port
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ---- south, scan chain 15
set_input_delay  {*}$cfg_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {scan_out[15]}]

# ==============================================================================
# Resets
# ==============================================================================

# core_rst_n asserts asynchronously, so it has no clocked budget. Assertion must reach the
# synchronizer and the gated ready and valid outputs within one core_clk period.
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
# Release is taken on a clock edge by the synchronizer, so assertion has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n asserts asynchronously. Assertion must reach its synchronizer and cfg_ack within
# one cfg_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Release is taken on a clock edge by the synchronizer, so assertion has no hold relation.
set_false_path -hold -from [get_ports cfg_rst_n]

# ==============================================================================
# Clock crossings
# ==============================================================================

# Configuration words are held while a synchronized request crosses to core_clk. The data
# must settle within one core_clk period, well inside the request's two-flop delay.
set_max_delay 952 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so held configuration data has no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Status counts are held while a synchronized request crosses to cfg_clk. The data must
# settle within one core_clk period, well inside the request's two-flop delay.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so held status data has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
