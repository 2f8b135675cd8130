# -----------------------------------------------------------------------------
# eco.tcl
# Last setup, slew and hold misses of the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(DPR_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_cells scan_lockup_*]

# The final report's extraction of the routed database, for both corners
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

proc dpr::eco_step { text } {
  puts "dpr: [clock format [clock seconds] -format %T] $text"
}

proc dpr::hold_misses { margin } {
  return [llength [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]]
}

# -----------------------------------------------------------------------------
# Setup by threshold swap
# -----------------------------------------------------------------------------

# LVT, RVT and SLVT share one footprint, so the swaps need no placement or
# routing change. The placement stage's repair_design (3_4_place_resized)
# made the lockup latch scan_lockup_0_1 a DLLx2 in RVT in runs 009 and 010,
# against the plan's LVT for every clocked cell; it goes back to LVT first.
dpr::eco_step "threshold swaps"
dpr::restore_lvt_clocked
dpr::swap_to_slvt 5.0 12
report_worst_slack -max

# -----------------------------------------------------------------------------
# Slew by threshold swap
# -----------------------------------------------------------------------------

# The rebuild at 050b3ff (run 014) came out of routing with 5 load pins of
# one 29-pin net (net13352, a BUFx5 in LVT) 2.0 to 3.8 ps over the 320 ps
# slew limit on the extraction, and repair_design then put 12 buffers on 7
# nets, which sends the ECO down its routing path. The driver's SLVT twin
# brought that net's worst pin to 314 ps with the wires as they are.
dpr::eco_step "slew by threshold swaps"
dpr::swap_slew_drivers 3

# -----------------------------------------------------------------------------
# Hold by threshold swap
# -----------------------------------------------------------------------------

# A rebuild from an empty build folder at ec735e8 (run 013) left three hold
# misses at FF on its routed database, to -2.2 ps. On placement estimates the
# edit pass below then found 98 endpoints under its margin and placed 94 hold
# buffers, with the ECO's routing path after them. RVT swaps on the logic
# cells of the paths under 1 ps of hold slack, judged on the extraction and
# kept 30 ps off any setup miss, mended two of the three there without a
# placement change. Flops, latches and clock gates stay LVT.
dpr::eco_step "hold by threshold swaps"
dpr::swap_to_rvt 1.0 6 30.0
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Placement edits
# -----------------------------------------------------------------------------

# Slew, capacitance and hold misses left on the extraction move cells. With
# none, the routed database is kept as it is. A hold miss that a swap cannot
# mend is a path without a logic cell, such as a scan hop from one flop's Q
# to the next flop's SI (run 013: u_payload_queue.u_third.q[26] to
# u_slot_xbar.group_words[3][455]/SI, -2.2 ps).
set slew_misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
set hold_misses [dpr::hold_misses 0.0]
puts "dpr: $slew_misses slew and capacitance misses, $hold_misses hold misses at FF"

# Hold margin for the kit update. Its extraction took 1.25 ps of hold at FF
# from release 1.0 (+2.2 to +0.95 ps) and 0.63 ps in run 018 (+0.35 to -0.28
# ps on u_slot_xbar.data_select[665]/D, behind an RVT inverter that no swap
# could slow). So every endpoint under 2 ps at FF on this extraction after
# the swaps gets one hold cell, where it keeps 100 ps of setup at SS.
lassign [dpr::hold_ends 2.0 100.0] hold_ends hold_short
puts "dpr: [llength $hold_ends] endpoints under 2 ps of hold at FF get a hold cell"
if { [llength $hold_short] } {
  puts "dpr: [llength $hold_short] endpoints under 2 ps of hold have under 100 ps of setup, no hold cell: $hold_short"
}

if { $slew_misses || $hold_misses || [llength $hold_ends] } {
  set record [dpr::placement_record]
  remove_fillers

  # repair_design below adds cells whose nets the extraction does not hold.
  # It works on global routing's estimate of every net, from the guides that
  # the routed database keeps, and never on wire-load models: a rebuild at
  # d136ea4 ran it and hold repair here without any estimate, and the log
  # read EST-0027 twice. A slew miss of the extraction that this estimate
  # does not show gets no cell here; the threshold swaps on the new
  # extraction (flow/eco_swap.tcl) take it after routing. The hold cells were
  # chosen on the extraction above.
  estimate_parasitics -global_routing
  set estimated_slew [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set estimated_hold [dpr::hold_misses 0.0]
  puts "dpr: on the global-routing estimate, $estimated_slew slew and capacitance misses, $estimated_hold hold misses at FF"
  global_route -start_incremental

  # repair_design runs only on an extracted miss: in run 013 its 10% margin
  # put 12 buffers on 6 nets that the extraction did not fail.
  if { $slew_misses } {
    dpr::eco_step "slew and capacitance"
    repair_design -slew_margin 10 -cap_margin 10
  }

  # Hold cells go where the extraction showed an endpoint under the margin,
  # one ahead of each, chosen above before the estimate replaced it
  dpr::eco_step "hold"
  puts "dpr: [dpr::insert_hold_cells $hold_ends dpr_eco_hold] hold cells placed"

  global_connect
  dpr::eco_step "legalization"
  dpr::legalize_changed $record
  # The changed cells keep a free site on either side, so their neighbours'
  # wires stay. Rerouting those in run 009 needed the SE pin of an untouched
  # flop (u_stack_fifo.g_slot[0].u_slot.q[90]), whose access points the kept
  # wires of other nets had taken, and the router stopped with DRT-1231.
  dpr::unroute_changed $record -1

  dpr::eco_step "global route"
  global_route -end_incremental

  # Detailed routing runs in a session of its own (flow/eco_route.tcl), so
  # that a router stop on a pin without access point can be retried from
  # this database
  orfs_write_db $::env(RESULTS_DIR)/7_1_edit.odb
  orfs_write_sdc $::env(RESULTS_DIR)/7_1_edit.sdc
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  exit
} else {
  puts "dpr: no placement edit, routing kept"
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
