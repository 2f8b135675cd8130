# -----------------------------------------------------------------------------
# worst_endpoints.tcl
# The ten worst setup endpoints at SS with their path class and make-up
# -----------------------------------------------------------------------------
# Run through ORFS (make ... FLOW_VARIANT=V run RUN_SCRIPT=scripts/worst_endpoints.tcl
# DPR_WORST_OUT=FILE): reads the variant's 6_final.odb, 6_final.sdc and the
# final report's extraction 6_final.spef. For each endpoint: slack, start and
# end, class (register to register, input, output, macro), the number of
# cell stages from the path's first point on, the path's cell and wire
# delay, the clock skew of a register-to-register path (capture minus launch
# clock arrival) and the slowest stage.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if { ![file exists $spef] } {
  error "worst_endpoints: no extraction $spef"
}
# The block's slow corner; DPR_WORST_CORNER="" serves a design of one corner
set corner slow
if { [info exists ::env(DPR_WORST_CORNER)] } {
  set corner $::env(DPR_WORST_CORNER)
}
set corner_args [expr { $corner eq "" ? {} : [list -corner $corner] }]
read_spef {*}$corner_args $spef

namespace eval worst {}
proc worst::is_macro_pin { pin } {
  if { [get_property $pin is_port] } {
    return 0
  }
  set inst [get_cells -of_objects $pin]
  return [string match fake* [get_full_name [get_lib_cells -of_objects $inst]]]
}

set ends [find_timing_paths -path_delay max {*}$corner_args -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
if { [llength $ends] == 0 } {
  error "worst_endpoints: no setup path found"
}
# Every path end is read before any clock pin's arrival is asked for, since
# that query can free the path ends (the first version crashed on the
# seventh path end, in getProperty, on the gcd design)
set records {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend records [list $slack $start $end $points]
}

# Ten worst over every path group
set records [lrange [lsort -real -index 0 $records] 0 9]

set lines [list [format "%-8s %-8s %5s %9s %9s %8s  %-40s %-40s %s" \
  slack_ps class cells cell_ps wire_ps skew_ps startpoint endpoint slowest_stage]]
foreach record $records {
  lassign $record slack start end points
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if { [worst::is_macro_pin $start] || [worst::is_macro_pin $end] } {
    set class macro
  } elseif { $start_port } {
    set class input
  } elseif { $end_port } {
    set class output
  } else {
    set class reg-reg
  }
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set slowest 0.0
  set slowest_name ""
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if { $previous ne "" } {
      lassign $previous previous_pin previous_arrival
      set step [expr { $arrival - $previous_arrival }]
      set same_cell [expr { ![get_property $pin is_port] && ![get_property $previous_pin is_port] &&
        [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]] }]
      if { $same_cell } {
        incr cells
        set cell_delay [expr { $cell_delay + $step }]
        if { $step > $slowest } {
          set slowest $step
          set inst [get_cells -of_objects $pin]
          set slowest_name "[get_full_name $inst] ([get_full_name [get_lib_cells -of_objects $inst]])"
        }
      } else {
        set wire_delay [expr { $wire_delay + $step }]
      }
    }
    set previous $point
  }
  # Skew of a register-to-register path: the capture clock pin's arrival
  # less the launch clock pin's
  set skew "--"
  if { $class eq "reg-reg" } {
    set launch_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    set capture_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if { [llength $launch_pin] == 1 && [llength $capture_pin] == 1 } {
      set launch [get_property $launch_pin arrival_max_rise]
      set capture [get_property $capture_pin arrival_max_rise]
      set skew [format "%+.1f" [expr { $capture - $launch }]]
    }
  }
  lappend lines [format "%+8.1f %-8s %5d %9.1f %9.1f %8s  %-40s %-40s %s %.1f ps" \
    $slack $class $cells $cell_delay $wire_delay $skew [get_full_name $start] [get_full_name $end] \
    $slowest_name $slowest]
}
set handle [open $::env(DPR_WORST_OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
