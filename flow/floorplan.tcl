# -----------------------------------------------------------------------------
# floorplan.tcl
# Scan swap, constraint checks and the block outline
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) scan.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# The flow scripts' floorplan step ends with repair_timing on the unplaced
# netlist, which has no parasitics to work on: the resizer falls back to
# wire-load models (EST-0027). On this block it made no move (run 018's
# build: 0 removed, resized, inserted or cloned, 0 pin swaps), so it is
# skipped here, and placement's repairs are the first. The proc is the flow
# scripts' own (util.tcl), replaced for this session only.
proc repair_timing_helper { args } {
  puts "dpr: the floorplan step's repair_timing is skipped, no parasitics before placement"
}

# -----------------------------------------------------------------------------
# Scan flops and constraints
# -----------------------------------------------------------------------------

dpr::swap_scan_flops

dpr::check_sdc_names $::env(DPR_SDC_FILE)
dpr::check_constrained 1

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The core holds cells (scan flops in) and macros at DPR_UTILIZATION when
# placement starts. The die keeps the aspect ratio, with an equal margin all round.
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr { $placed_area + double([$master getWidth]) * [$master getHeight] }]
}
set placed_area [expr { $placed_area / $per_micron / $per_micron }]

set site [dpr::find_site $::env(PLACE_SITE)]
set site_width [dpr::um [$site getWidth]]
set row_height [dpr::um [$site getHeight]]
set margin $::env(DPR_CORE_MARGIN)
set aspect $::env(DPR_ASPECT)
set core_area [expr { $placed_area / $::env(DPR_UTILIZATION) }]

# (aspect * h - 2 margin) (h - 2 margin) = core area, solved for the die height h
set linear [expr { 2.0 * $margin * ($aspect + 1.0) }]
set constant [expr { 4.0 * $margin * $margin - $core_area }]
set die_height [expr { ($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect) }]

set core_height [expr { round(($die_height - 2.0 * $margin) / $row_height) * $row_height }]
set die_height [expr { $core_height + 2.0 * $margin }]
set core_width [expr { round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width }]
set die_width [expr { $core_width + 2.0 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "dpr: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $placed_area $core_width $core_height $die_width $die_height]
puts [format "dpr: die aspect %.4f, utilization %.2f %%" [expr { $die_width / $die_height }] \
  [expr { 100.0 * $placed_area / ($core_width * $core_height) }]]
