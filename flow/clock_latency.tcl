# -----------------------------------------------------------------------------
# clock_latency.tcl
# Mean flop clock latency of one clock
# -----------------------------------------------------------------------------

namespace eval dpr {}

# Mean latency of a clock's flops in ps, {late at SS, early at FF}. Macros and
# clock gates are left out.
proc dpr::mean_clock_latency { clock } {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![regexp {^(DFF|SDF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]] } {
      continue
    }
    set late [expr { $late + [get_property $pin arrival_max_rise] }]
    set early [expr { $early + [get_property $pin arrival_min_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "dpr: no flop is clocked by $clock"
  }
  return [list [expr { $late / $count }] [expr { $early / $count }]]
}
