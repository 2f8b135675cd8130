# -----------------------------------------------------------------------------
# eco.tcl
# Threshold swaps and supply ties on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(DPR_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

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

# LVT, RVT and SLVT cells share one footprint and one pin layout, so a swap to
# SLVT needs no placement or routing change. Each round swaps every logic cell
# on the paths under 5 ps of setup slack that has an SLVT twin outside the
# don't-use list. The margin covers the change in pin capacitance, which the
# extracted parasitics do not see.
proc dpr::slvt_twin { master_name } {
  if { ![regsub {_ASAP7_75t_[LR]$} $master_name {_ASAP7_75t_SL} twin] } {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $twin] } {
      return ""
    }
  }
  return [[ord::get_db] findMaster $twin]
}

set swapped 0
for { set round 1 } { $round <= 12 } { incr round } {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 5.0]
  if { [llength $paths] == 0 } {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if { $pin eq "NULL" } {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if { [dpr::is_flop $master] || [string match ICG* [$master getName]] } {
        continue
      }
      set twin [dpr::slvt_twin [$master getName]]
      if { $twin ne "" && $twin ne "NULL" } {
        dict set candidates [$inst getName] [list $inst $twin]
      }
    }
  }
  if { [dict size $candidates] == 0 } {
    break
  }
  dict for { name entry } $candidates {
    lassign $entry inst twin
    $inst swapMaster $twin
    incr swapped
  }
  puts [format "dpr: round %d, %d failing endpoints, %d cells swapped to SLVT" \
    $round [llength $paths] [dict size $candidates]]
  report_worst_slack -max
}
puts "dpr: $swapped threshold swaps"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
