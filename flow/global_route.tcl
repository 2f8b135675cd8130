# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing with repair on its parasitics
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Overflow stops the step: the repairs below route incrementally, and the
# detailed router should start from a congestion-free guide
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_cells scan_lockup_*]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# The recirculation bus crosses the block twice, about 200 um a time, and the
# two-pin nets between its flop stages broke the 320 ps slew limit at SS when
# they were left to the tree's repair on placement estimates
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
# A margin of 10% left one 51-pin net (a BUFx12f load) 6% over the limit
# once extracted in run 009, 15 to 19 loads at every corner: the estimate
# was 15% low there, so the margin was 20%. Run 017 then measured net13352 of
# run 014 at 251.3 ps on this estimate and 323.8 ps on sign-off's extraction
# (22% low, the estimate has a third of the via and wire resistance), under
# the 20% bar of 256 ps. A bar of 240 ps (25%) puts that net at 309 ps once
# extracted.
repair_design -slew_margin 25 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Scan inputs and the macros' data pins keep hold margins of their own, and
# get their delay cells by the proc below rather than by repair_timing.
#
# Routing and extraction took up to 7.2 ps of hold from here on a scan hop
# in run 013's rebuild (+5.0 to -2.2 ps at FF), and such a hop has no logic
# cell that the ECO could swap. With a 10 ps margin for every endpoint, the
# next rebuild's repair_timing stalled on one scan input
# (u_counters.g_counter[2].g_segment[1].g_full.value_full, -0.33 ps) for
# over 300 iterations and kept 10 of its buffers, so scan inputs are handled
# apart from the other endpoints.
#
# In run 009 the 41 payload macro write-data pins held at least the 5 ps
# margin here and missed by up to 9.1 ps at FF once routed and extracted:
# the capture registers sit on the early payload branch, the macro clock pins
# at the end of long wires whose estimate was short.
#
# Each round puts one HB1xp67 ahead of every pin in PINS under MARGIN ps of
# hold slack at the fast corner, unless the pin has less than 100 ps times
# the round of setup slack at the slow corner. On a trial on run 009's global
# route one HB1xp67 ahead of a write-data pin took 33 to 80 ps at SS once its
# wires were estimated, which the rounds do not see until global routing
# ends; a flat guard of 45 ps over three rounds left setup at -5.2 ps.
set ::dpr_hold_cell_count 0
proc dpr_hold_cells { pins kind margin rounds } {
  if { [llength $pins] == 0 } {
    error "dpr: no $kind pin found"
  }
  set block [ord::get_db_block]
  set hold_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set inserted 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner fast -to $pins \
                    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set count 0
    foreach end $ends {
      set setup [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $end]] 0]
      if { $setup ne "" && [get_property $setup slack] < 100.0 * $round } {
        continue
      }
      # insert_buffer stopped this build (SIGSEGV) on a macro pin, so the
      # cell is put in by odb: the pin moves to a new net that the delay
      # cell drives from the old one, and detailed placement legalizes the
      # cell from the pin's location
      set iterm [sta::sta_to_db_pin [get_pins $end]]
      set old_net [$iterm getNet]
      set name [format "dpr_hold_%d" $::dpr_hold_cell_count]
      incr ::dpr_hold_cell_count
      set cell [odb::dbInst_create $block $hold_cell $name]
      set new_net [odb::dbNet_create $block "${name}_net"]
      set box [$iterm getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $new_net
      foreach cell_term [$cell getITerms] {
        set mterm [$cell_term getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$mterm getIoType] eq "INPUT" } {
          $cell_term connect $old_net
        } else {
          $cell_term connect $new_net
        }
      }
      incr count
    }
    puts "dpr: round $round, [llength $ends] $kind pins under $margin ps of hold, $count delay cells"
    incr inserted $count
    if { $count == 0 } {
      break
    }
  }
  puts "dpr: $inserted delay cells ahead of $kind pins"
}

# Delay cell targets
set scan_pins [get_pins */SI]

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

# Routed clock wires shift the skew between branches by several ps from the
# tree's estimate, so setup and hold are repaired again here. Hold cells are
# freed for the hold pass only, as in the tree step.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
dpr_hold_cells $scan_pins scan $::env(DPR_SCAN_HOLD_SLACK_MARGIN) 2
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
dpr_hold_cells $macro_pins macro $::env(MACRO_HOLD_SLACK_MARGIN) 2
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
