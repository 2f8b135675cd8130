# -----------------------------------------------------------------------------
# plan.tcl
# Floorplan geometry shared by pins and macros
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Fixed sizes (um)
# -----------------------------------------------------------------------------

# The payload queue's two macro rows are 4.32 um apart, so that with the top
# row 15 um under the core edge and both rows on the 2.16 um macro grid, the
# lower row stays north of the die's middle, in the north-east quadrant. A
# 5.4 um gap put its centre 0.75 um south of the middle.
namespace eval dpr {
  variable edge_clearance   15.0
  variable pin_channel      16.0
  variable pair_gap         10.8
  variable row_gap           4.32
  variable strip_width      10.8
  variable band_margin       2.7

  # Recirculation pins alternate M4 and M6, one bit every 72 nm of edge
  variable band_pitch        0.072
  variable band_floor        5.4
}

# Macro sizes from their LEF masters, in microns
proc dpr::master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "dpr: no LEF master $master_name"
  }
  return [list [dpr::um [$master getWidth]] [dpr::um [$master getHeight]]]
}

# -----------------------------------------------------------------------------
# Block plan
# -----------------------------------------------------------------------------

# Lower-left corners of every macro slot and the recirculation band, in die
# coordinates. Each pair is a mirrored macro (pins east), a pin channel and an
# unmirrored macro (pins west).
proc dpr::plan { } {
  variable edge_clearance
  variable pin_channel
  variable pair_gap
  variable row_gap
  variable strip_width
  variable band_margin
  variable band_pitch
  variable band_floor

  lassign [dpr::core_box] core_xl core_yl core_xh core_yh
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [dpr::um [$site getWidth]]
  set row_height [dpr::um [$site getHeight]]
  set channel [expr { round($pin_channel / $site_width) * $site_width }]

  # Macro rows start on multiples of 2.16 um, where both the cell rows (0.27 um)
  # and the M4 tracks (0.048 um) that carry the macro pins line up
  set macro_grid 2.16

  # Payload queue, north-east, east column flush with the core edge
  lassign [dpr::master_size fakeregfile_128x64] queue_width queue_height
  set pair_width [expr { 2 * $queue_width + $channel }]
  set top [dpr::snap [expr { $core_yh - $edge_clearance - $queue_height }] $macro_grid]
  set bottom [dpr::snap [expr { $top - $row_gap - $queue_height }] $macro_grid]
  set east_pair [expr { $core_xh - $pair_width }]
  set west_pair [dpr::snap [expr { $east_pair - $pair_gap - $pair_width }] $site_width]

  # Banks 0 to 3 in the west column, 4 to 7 in the east, top row first
  set queue_slots {}
  foreach pair_x [list $west_pair $east_pair] {
    foreach row_y [list $top $bottom] {
      lappend queue_slots [list $pair_x $row_y MY]
      lappend queue_slots [list [expr { $pair_x + $queue_width + $channel }] $row_y R0]
    }
  }

  # Emit table, north-west corner, west macro flush with the core edge
  lassign [dpr::master_size fakeram_256x64] table_width table_height
  set table_y [dpr::snap [expr { $core_yh - $edge_clearance - $table_height }] $macro_grid]
  set table_slots [list \
    [list $core_xl $table_y MY] \
    [list [expr { $core_xl + $table_width + $channel }] $table_y R0]]

  # Recirculation band under the payload queue, 513 bits on each side edge
  set band_low [expr { $core_yl + $band_floor }]
  set band_high [expr { $band_low + 513 * $band_pitch }]
  if { $band_high > $bottom - $band_margin } {
    error "dpr: the recirculation band reaches the payload queue"
  }
  set strip_low [dpr::snap [expr { $band_low - $band_margin }] $row_height]
  set strip_high [dpr::snap [expr { $band_high + $band_margin }] $row_height]

  return [dict create \
    queue_slots $queue_slots \
    queue_x [list $west_pair [expr { $east_pair + $pair_width }]] \
    table_slots $table_slots \
    table_x [list $core_xl [expr { $core_xl + 2 * $table_width + $channel }]] \
    channel $channel \
    band [list $band_low $band_high] \
    east_strip [list [expr { $core_xh - $strip_width }] $strip_low $core_xh $strip_high] \
    west_strip [list $core_xl $strip_low [expr { $core_xl + $strip_width }] $strip_high]]
}
