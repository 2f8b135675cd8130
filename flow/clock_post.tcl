# -----------------------------------------------------------------------------
# clock_post.tcl
# Macro clocks onto the tree, constraints again, repair
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Each pin joins the leaf net, below its own clock root, whose driver is nearest
foreach { iterm root } $::dpr_macro_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance 1e18
  foreach leaf [dpr::clock_leaves $root] {
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "dpr: no register-tree leaf under [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "dpr: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [dpr::um $best_distance]]
}

# -----------------------------------------------------------------------------
# Constraints against the built tree, then repair
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(DPR_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
