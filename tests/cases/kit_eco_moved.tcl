# -----------------------------------------------------------------------------
# kit_eco_moved.tcl
# Database copy with 3% of its cells moved
# -----------------------------------------------------------------------------

read_db $::env(DPR_FROZEN_ODB)
set block [ord::get_db_block]

# Every 30th standard cell moves one site east, which is 3.3% of them
set step 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  if { [incr step] % 30 } {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + [[$master getSite] getWidth] }] $y
  incr moved
}
if { $moved == 0 } {
  error "kit_eco_moved.tcl: no standard cell moved"
}
puts "kit_eco_moved: $moved cells moved one site east"
write_db $::env(DPR_CASE_ODB)
