# ==============================================================================
# port_registers.tcl: the registers on port paths
# ==============================================================================
# port_path_registers, sourced by cts_post.tcl, port_latency.tcl and vt_hold.tcl. Sign-off
# holds every register on a path from or to a port within 5% of the period of the mean
# register latency of its clock. The scan chains' ends count: in run r8 the one port register
# past that limit was pair_pipe/u_axis/a1_dy_operand[15], the first flop of the chain that
# scan_in[12] feeds, which this set missed while it left out every scan port. Clock ports are
# left out, and so are scan_en and scan_mode, which reach every flop. Mode func holds both by
# case analysis, and mode shift times scan_en at its period of 10 ns.

proc port_path_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|cfg_clk|scan_en|scan_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set registers [get_full_name $inst] 1
  }
  return $registers
}
