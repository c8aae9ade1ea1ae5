# ==============================================================================
# edge_release.tcl: free the held edge flops
# ==============================================================================

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Edge flops: $released registers released for legalization"
