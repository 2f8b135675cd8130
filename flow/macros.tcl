# -----------------------------------------------------------------------------
# macros.tcl
# Macro pairs and recirculation strips
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) lib plan.tcl]

set plan [dpr::plan]

# -----------------------------------------------------------------------------
# Macro pairs
# -----------------------------------------------------------------------------

# Payload banks in name order (g_column[0] .. [7]), emit-table halves likewise
set queue [dpr::instances_of fakeregfile_128x64]
set table [dpr::instances_of fakeram_256x64]
if { [llength $queue] != 8 || [llength $table] != 2 } {
  error "dpr: expected 8 payload and 2 table macros, found [llength $queue] and [llength $table]"
}

foreach inst [concat $queue $table] slot [concat [dict get $plan queue_slots] [dict get $plan table_slots]] {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "dpr: %-48s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

dpr::check_macros $dpr::edge_clearance

# -----------------------------------------------------------------------------
# Recirculation strips
# -----------------------------------------------------------------------------

# Stage-1 flops sit at the east edge beside rc_in, stage-2 flops at the west edge
# beside rc_out. They are found from the ports, whatever their names. The
# regions are inclusive, so port and repair buffers may join them.
set block [ord::get_db_block]
foreach { strip ports query } {
  east_strip rc_in_*  dpr::flops_loaded_by
  west_strip rc_out_* dpr::flops_driving
} {
  set flops [$query $ports]
  if { [llength $flops] != 513 } {
    error "dpr: [llength $flops] flops found for $ports, expected 513"
  }
  lassign [dict get $plan $strip] xl yl xh yh
  set region [odb::dbRegion_create $block recirc_$strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dpr::dbu $xl] [dpr::dbu $yl] [dpr::dbu $xh] [dpr::dbu $yh]
  set group [odb::dbGroup_create $region recirc_$strip]
  foreach flop $flops {
    $group addInst $flop
  }
  puts [format "dpr: %d flops in %s %.2f %.2f %.2f %.2f" [llength $flops] $strip $xl $yl $xh $yh]
}
