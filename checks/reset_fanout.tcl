# ----------------------------------------------------------------------------
# reset_fanout.tcl : reset synchronizer outputs reach only the allowed pins
# ----------------------------------------------------------------------------
# Usage: openroad -exit -no_init checks/reset_fanout.tcl with LIBS=<Liberty
# files, space separated> and either DB=<odb> or NETLIST=<Verilog of vsu>
# with LEFS=<technology and cell LEF files>.

if {![info exists ::env(LIBS)]} {
  puts "RESET FAIL environment variable LIBS not set"
  exit 1
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DB)]} {
  set design_file $::env(DB)
} elseif {[info exists ::env(NETLIST)]} {
  set design_file $::env(NETLIST)
} else {
  puts "RESET FAIL neither DB nor NETLIST set"
  exit 1
}
if {![file exists $design_file]} {
  puts "RESET FAIL $design_file not found"
  exit 1
}
if {[info exists ::env(DB)]} {
  read_db $design_file
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $design_file
  link_design vsu
}

# Allowed endpoints of each synchronizer's direct output
# The two plain flops take the reset into the domain on one edge. On the cfg
# side only the port gate may see the direct output, because the registers
# feed the configuration crossing, which the cfg reset does not reach. On the
# core side each port edge has its own copy (the central one for the north),
# seen by the port gate, the port window flops and the east queue, so that
# they agree with what the neighbours saw. Those are reset two edges later
# and feed no crossing, so nothing they catch survives the reset.
set allowed {
  cfg_reset_sync    {cfg_reset_sync/delay_1* cfg_ack}
  core_reset_sync   {core_reset_sync/delay_1* depth_in/port_window* dp_ready}
  west_reset_sync   {west_reset_sync/delay_1* splat_in/port_window* sp_ready}
  east_reset_sync   {east_reset_sync/delay_1* pair_pipe/u_out/* bl_valid}
}

set errors 0
foreach {sync patterns} $allowed {
  set sources [get_cells -quiet $sync/sync_n*]
  if {[llength $sources] != 1} {
    puts "RESET FAIL expected one $sync/sync_n flop, found [llength $sources]"
    incr errors
    continue
  }
  set source [lindex $sources 0]
  set out_pins [get_pins -quiet -of_objects $source -filter "direction == output"]
  set endpoints [get_fanout -from $out_pins -endpoints_only -flat]
  set count 0
  foreach endpoint $endpoints {
    incr count
    set name [get_full_name $endpoint]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      puts "RESET FAIL $sync output reaches $name"
      incr errors
    }
  }
  if {$count == 0} {
    puts "RESET FAIL $sync output reaches nothing"
    incr errors
  }
  puts "RESET $sync: $count endpoints checked"
}

if {$errors > 0} {
  puts "RESET FAIL $errors endpoints outside the allowed set"
  exit 1
}
puts "RESET PASS"
