# -----------------------------------------------------------------------------
# rc.tcl
# Wire parasitics for placement and tree estimates
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 (19 ohm/um), not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

if { [info exists ::env(DPR_KIT_UPDATE)] && $::env(DPR_KIT_UPDATE) } {
  source [file join $::env(DPR_FLOW_DIR) kit_update_rc.tcl]
}
