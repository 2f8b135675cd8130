# -----------------------------------------------------------------------------
# kit_update_rc.tcl
# Wire capacitance of the kit update
# -----------------------------------------------------------------------------

# Capacitance rises 12 % on M2 to M4 and 8 % on M5 to M7; resistance is unchanged.
# The platform's own values are read from its setRC.tcl and scaled.
set capacitance_factors {M2 1.12 M3 1.12 M4 1.12 M5 1.08 M6 1.08 M7 1.08}

set handle [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set platform_rc [read $handle]
close $handle

set kit_sum 0.0
set update_sum 0.0
foreach { line layer resistance capacitance } [regexp -all -inline -line \
    {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
  if { ![dict exists $capacitance_factors $layer] } {
    continue
  }
  set updated [expr { $capacitance * [dict get $capacitance_factors $layer] }]
  set_layer_rc -layer $layer -resistance $resistance -capacitance $updated
  set kit_sum [expr { $kit_sum + $capacitance }]
  set update_sum [expr { $update_sum + $updated }]
  dict unset capacitance_factors $layer
}
if { [dict size $capacitance_factors] } {
  error "kit_update_rc.tcl: no platform value for [dict keys $capacitance_factors]"
}

# Signal wires use the platform's average, raised by the mean factor over M2 to M7
if { ![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} \
    $platform_rc line signal_resistance signal_capacitance] } {
  error "kit_update_rc.tcl: no signal wire value in the platform's setRC.tcl"
}
set signal_factor [expr { $update_sum / $kit_sum }]
set_wire_rc -signal -resistance $signal_resistance \
  -capacitance [expr { $signal_capacitance * $signal_factor }]
set_wire_rc -clock -layer M5
puts [format "kit_update_rc.tcl: layer capacitance raised, signal average x %.4f" $signal_factor]
