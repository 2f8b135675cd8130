# -----------------------------------------------------------------------------
# floorplan_settings.mk
# Flow settings that miss the floorplan targets
# -----------------------------------------------------------------------------

export DPR_UTILIZATION   = 0.52
export DPR_ASPECT        = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
