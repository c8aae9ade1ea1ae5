# ==============================================================================
# edge_registers.tcl: port registers of an interface
# ==============================================================================

# Registers one stage from a port: those its input reaches, or those that drive its output,
# by database instance name.
proc port_registers {port} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
  }
  set registers {}
  foreach cell $cells {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend registers [[sta::sta_to_db_inst $cell] getName]
    }
  }
  return $registers
}

# Registers that drive outputs of more than one interface, such as the reset synchronizer
# that gates every ready and valid output, belong to no edge.
proc shared_registers {prefixes} {
  set owners {}
  foreach prefix $prefixes {
    foreach port [get_ports -quiet ${prefix}*] {
      if {[get_property $port direction] ne "output"} {
        continue
      }
      foreach register [port_registers $port] {
        dict set owners $register $prefix 1
      }
    }
  }
  return [dict keys [dict filter $owners script {register prefixes} {expr {[dict size $prefixes] > 1}}]]
}

# Port name to its registers, for the ports of one prefix.
proc edge_registers {prefix shared} {
  set found {}
  foreach port [get_ports -quiet ${prefix}*] {
    set registers {}
    foreach register [port_registers $port] {
      if {$register ni $shared} {
        lappend registers $register
      }
    }
    if {[llength $registers]} {
      dict set found [get_full_name $port] $registers
    }
  }
  return $found
}
