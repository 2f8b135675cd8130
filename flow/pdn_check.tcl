# -----------------------------------------------------------------------------
# pdn_check.tcl
# Supply connectivity after the grid is built
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]

dpr::check_supplies -floorplanning
