# ==============================================================================
# settings.mk: flow settings of the bad floorplan case
# ==============================================================================

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M9
export CORE_UTILIZATION_TARGET = 0.50
export CORE_ASPECT_TARGET      = 1.6
export MACRO_HALO              = 2.0
export SCAN_CHAINS_CORE        = 15
export SCAN_CHAINS_CFG         = 1
export EDGE_FLOP_DEPTH         = 10.0
