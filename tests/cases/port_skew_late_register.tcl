# -----------------------------------------------------------------------------
# port_skew_late_register.tcl
# Database copy with one port register clocked late
# -----------------------------------------------------------------------------

read_db $::env(DPR_SKEW_SOURCE_ODB)
set block [ord::get_db_block]

# Four BUFx2 ahead of the clock pin of the output register of eg_tdata[0]
# delay it by far more than 30 ps at SS
set flop ""
foreach inst [$block getInsts] {
  if { [string first {u_beat_asm.u_out.q\[0\]} [$inst getName]] == 0 } {
    set flop $inst
  }
}
if { $flop eq "" } {
  error "port_skew_late_register.tcl: no register u_beat_asm.u_out.q\[0\]"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$flop findITerm CLK]
lassign [$flop getLocation] x y
for { set stage 0 } { $stage < 4 } { incr stage } {
  set feed [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$stage]
  set net [odb::dbNet_create $block late_clock_net_$stage]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock_pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
}
puts "port_skew_late_register: four buffers ahead of [$flop getName]/CLK"
write_db $::env(DPR_SKEW_CASE_ODB)
