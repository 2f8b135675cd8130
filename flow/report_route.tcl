# -----------------------------------------------------------------------------
# report_route.tcl
# Timing, hold and port-register skew at SS and FF
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(DPR_REPORT_STAGE)
load_design $::env(DPR_REPORT_ODB) [file rootname $::env(DPR_REPORT_ODB)].sdc
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) clock_latency.tcl]

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The final report extracts one SPEF and reads it once, which leaves the fast
# corner apart from sign-off's figures. Here it is read for each corner.
if { $stage eq "final" } {
  set spef [file join $::env(RESULTS_DIR) 6_final.spef]
  if { ![file exists $spef] } {
    error "dpr: $spef is missing"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set label "extracted, $spef"
} elseif { [string match grt* $stage] } {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
  set label "global routes"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set label "placement"
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

dpr::write_counts $block [file join $reports ${stage}_counts.txt] $stage

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

foreach corner { slow fast } {
  dpr::write_timing $corner [file join $reports ${stage}_timing_$corner.txt] $label
}

set lines {}
foreach corner { slow fast } {
  set ends [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  set worst 0.0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set tns [expr { $tns + $slack }]
    set worst [expr { min($worst, $slack) }]
  }
  lappend lines [format "%-8s worst_hold_ps %8.1f  tns_ps %10.1f  failing_endpoints %d" \
    $corner $worst $tns [llength $ends]]
  foreach path_end [lrange [lsort -command dpr::by_slack $ends] 0 19] {
    lappend lines [format "%9.1f  %-60s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
set handle [open [file join $reports ${stage}_hold.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# -----------------------------------------------------------------------------
# Port registers against the mean clock arrival
# -----------------------------------------------------------------------------

set lines {}
foreach clock { core_clk cfg_clk } {
  lassign [dpr::mean_clock_latency $clock] mean_slow mean_fast
  set worst 0.0
  set worst_name ""
  set count 0
  foreach flop [concat [dpr::flops_loaded_by *] [dpr::flops_driving *]] {
    set pin [get_pins -quiet [$flop getName]/CLK]
    if { [llength $pin] != 1 } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock } {
      continue
    }
    incr count
    foreach { arrival mean } [list [get_property $pin arrival_max_rise] $mean_slow \
        [get_property $pin arrival_min_rise] $mean_fast] {
      if { abs($arrival - $mean) > abs($worst) } {
        set worst [expr { $arrival - $mean }]
        set worst_name [$flop getName]
      }
    }
  }
  lappend lines [format "%-9s mean_ps %.1f / %.1f  port_registers %d  worst_offset_ps %.1f  %s" \
    $clock $mean_slow $mean_fast $count $worst $worst_name]
}
set handle [open [file join $reports ${stage}_port_skew.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
