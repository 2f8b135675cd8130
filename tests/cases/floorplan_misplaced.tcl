# -----------------------------------------------------------------------------
# floorplan_misplaced.tcl
# Placed database with one macro and one pin moved
# -----------------------------------------------------------------------------

read_db $::env(DPR_PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Emit-table macro 5 um in from the west core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set macro $inst
    break
  }
}
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$core xMin] + 5 * $dbu}] [lindex $location 1]
$macro setPlacementStatus FIRM

# rc_in_data[0] raised 10 um under the north-east corner
set box [lindex [[lindex [[$block findBTerm {rc_in_data[0]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {rc_in_data[0]} \
  -layer [[$box getTechLayer] getName] \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu - 10.0}]] \
  -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] \
  -force_to_die_boundary

write_db $::env(DPR_CASE_ODB)
