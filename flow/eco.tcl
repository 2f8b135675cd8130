# -----------------------------------------------------------------------------
# eco.tcl
# Closure of the routed database: threshold swaps, clock-pin slew, reset
# synchronizer removal, slew and hold, with incremental routing
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(DPR_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The final report's extraction of the routed database, for both corners
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

proc dpr::eco_step { text } {
  puts "dpr: [clock format [clock seconds] -format %T] $text"
}

# -----------------------------------------------------------------------------
# Supply ties
# -----------------------------------------------------------------------------

# The cfg_clk delay chain is inserted after the tree's global_connect and
# marked don't-touch, which global_connect skips (ODB-0383), so its supply pins
# are tied here with the mark lifted.
set delay_chain [get_cells dpr_cfg_clk_delay_*]
unset_dont_touch $delay_chain
global_connect
set_dont_touch $delay_chain

# -----------------------------------------------------------------------------
# Setup by threshold swap
# -----------------------------------------------------------------------------

# Run 006 ended detailed routing 33 ps short of setup on two logic paths; 70
# swaps to SLVT closed it with 5.7 ps to spare at sign-off. The swaps change no
# footprint, so they come before the placement edits.
dpr::eco_step "threshold swaps"
dpr::swap_to_slvt 5.0 12
report_worst_slack -max

# -----------------------------------------------------------------------------
# Placement edits
# -----------------------------------------------------------------------------

set record [dpr::placement_record]
remove_fillers
global_route -start_incremental

# Clock-pin slew, judged at TT against 60 ps. Run 006 read 108.9 ps on the
# lockup latch that hangs alone on a cfg_clk trunk net 120 um from its driver,
# and 60.2 to 60.5 ps on four egress recirculation registers at the west edge,
# which read 61.8 to 63.8 ps at SS. A limit of 58 ps at SS leaves about 5 ps
# at TT.
dpr::eco_step "clock-pin slew"
dpr::split_slow_clock_nets 58.0

# Shift mode bypasses the reset synchronizers but still times the release at
# their asynchronous pins, where run 006 missed removal by 69.7 ps (SS), 60.4
# ps (TT) and 54.6 ps (FF): the input is held to the mean cfg_clk arrival,
# and the synchronizer's leaf is 63 ps later. Six RVT buffers add about 72 ps
# at FF (12 ps each in a trial on run 006's database) and more at TT and SS.
# Function mode bounds the reset pins by set_max_delay only, so the delay
# costs nothing there.
dpr::eco_step "reset synchronizer removal"
set sync_pins [get_pins {u_cfg_reset_sync.u_first_stage/RESETN u_cfg_reset_sync.u_second_stage/SETN}]
report_checks -path_delay max -corner fast -from [get_ports cfg_rst_n] -to $sync_pins
dpr::delay_reset_sync u_cfg_reset_sync 6 BUFx2_ASAP7_75t_R
report_checks -path_delay max -corner fast -from [get_ports cfg_rst_n] -to $sync_pins

# Data slew: run 006 left 172 pins over 320 ps at SS (the scan enable of the
# east recirculation register, up to 388.6 ps), since global routing ran
# without repair. The margin allows for the wires of new nets, which the
# extracted parasitics do not hold.
dpr::eco_step "slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10

# Hold at FF: run 006 left 263 endpoints, scan hops inside the stack buffer,
# up to -16.2 ps.
dpr::eco_step "hold"
repair_timing -hold -hold_margin 5

global_connect
dpr::eco_step "legalization"
dpr::legalize_changed $record
dpr::unroute_changed $record 1.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

dpr::eco_step "global route"
global_route -end_incremental

dpr::eco_step "detailed route"
# The routing layers (M2 to M7) are those that the floorplan stored in the
# database.
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
if { ![design_is_routed] } {
  error "dpr: the ECO left unrouted nets"
}

dpr::eco_step "fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
