# ============================================================================
# config.mk    Flow settings with a signal layer above M7
# ============================================================================

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M8
export MACRO_ROWS_HALO_X  = 1.08
