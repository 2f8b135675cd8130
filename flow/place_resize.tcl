# -----------------------------------------------------------------------------
# place_resize.tcl
# Hook before placement's repair_design (3_4_place_resized)
# -----------------------------------------------------------------------------

# Flops, latches and clock gates are LVT in the plan, and the lockup latches
# DLLx1. In runs 009, 010 and 014 this repair made the lockup latch
# scan_lockup_0_1 a DLLx2 in RVT, and the closure ECO had to swap it back.
# dont_touch on the latches cannot serve here: the repair must still buffer
# the nets that they load, and a dont_touch load pin stops it with RSZ-3006
# (tried at 18be541: "Load pin 'scan_lockup_0_1/D' is dont_touch. Cannot
# insert a buffer."). So for this repair only, every latch but DLLx1 in LVT,
# and every clocked cell in RVT or SLVT, is barred; later stages keep the
# lockup latches out of their repairs by dont_touch.
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if { [regexp {^(DLL|DHL)} $name] && $name ne "DLLx1_ASAP7_75t_L" } {
    lappend barred $cell
  } elseif { [regexp {^(DFF|SDF|ICG)} $name] && ![string match *_ASAP7_75t_L $name] } {
    lappend barred $cell
  }
}
if { [llength $barred] == 0 } {
  error "dpr: no latch or clocked cell found to bar before placement's repair"
}
set_dont_use $barred
puts "dpr: [llength $barred] latch and clocked cell masters barred from placement's repair_design"
