# -----------------------------------------------------------------------------
# route_pre.tcl
# Routing reserve beside the recirculation strips
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) lib plan.tcl]

# The recirculation pins take the M4 and M6 tracks of both side edges at a
# 72 nm pitch, and the hold buffers of their inputs sit just inside the strips.
# With the stock 25% reserve, the first global route of run 006 ended with 47
# horizontal overflows beside the east strip. The reserve of the horizontal
# layers is lowered to 5% over each strip and 20 um of core inside it.
set plan [dpr::plan]
foreach side { east_strip west_strip } {
  lassign [dict get $plan $side] x_low y_low x_high y_high
  if { $side eq "east_strip" } {
    set x_low [expr { $x_low - 20.0 }]
  } else {
    set x_high [expr { $x_high + 20.0 }]
  }
  foreach layer { M2 M4 M6 } {
    set_global_routing_region_adjustment [list $x_low $y_low $x_high $y_high] \
      -layer $layer -adjustment 0.05
  }
  puts [format "dpr: %s routing reserve 5%% on M2, M4, M6 over %.2f %.2f %.2f %.2f um" \
    $side $x_low $y_low $x_high $y_high]
}
