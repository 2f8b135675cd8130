# -----------------------------------------------------------------------------
# clock_post.tcl
# Macro clocks onto the tree, cfg_clk delay, repair
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The pins of each macro get a buffer of their own, fed from the net above the
# nearest register-tree leaf. Hung on the leaf itself, a macro's pin load slows
# every flop of that leaf. In the trial tree the payload input registers beside
# two payload macros arrived 64 ps after the core_clk mean at SS, against a
# port skew limit of 30 ps.
set macro_pins {}
foreach { iterm root } $::dpr_macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] [list $iterm $root]
}

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for { macro pins } $macro_pins {
  lassign [lindex $pins 0] iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance 1e18
  foreach leaf [dpr::clock_leaves $root] {
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" || ![dpr::is_repeater [[$driver getInst] getMaster]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "dpr: no register-tree leaf under [$root getName] for $macro"
  }

  set leaf_buffer [$best getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if { [$input isInputSignal] } {
      set parent [$input getNet]
    }
  }
  set name [string map {. _ / _ [ _ ] _ \\ {}} $macro]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  puts [format "dpr: %s clock from %s beside %s, %.1f um from the pin" $macro \
    [$parent getName] [$leaf_buffer getName] [dpr::um $best_distance]]
}

# -----------------------------------------------------------------------------
# cfg_clk insertion delay
# -----------------------------------------------------------------------------

# In shift and capture both clocks come from the tester in phase, and the
# crossings between them are checked for hold at zero offset. The small cfg_clk
# tree arrives 90 to 250 ps ahead of the core_clk tree, and in the trial tree
# hold repair stalled at -167 ps on the crossing into u_cfg_cdc. A chain of
# tree buffers at the cfg_clk root brings its flops to the core_clk flops' mean
# latency instead.

source [file join $::env(DPR_FLOW_DIR) clock_latency.tcl]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set core_latency [dpr::mean_clock_latency core_clk]
set cfg_latency [dpr::mean_clock_latency cfg_clk]
puts [format "dpr: mean latency before, core_clk %.1f / %.1f ps, cfg_clk %.1f / %.1f ps (SS late / FF early)" \
  {*}$core_latency {*}$cfg_latency]

set root_port [[ord::get_db_block] findBTerm cfg_clk]
set port_box [$root_port getBBox]
set chain_x [dpr::um [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]
set chain_y [expr { [dpr::um [$port_box yMin]] - 4.0 }]
set chain_buffer BUFx12_ASAP7_75t_L

# The first stage mostly takes over the port's long wire, so the stage delay
# is measured on the second and the rest of the chain follows from it
proc dpr::add_delay_stages { port buffer x y first count } {
  for { set stage $first } { $stage < $first + $count } { incr stage } {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $buffer \
      -location [list $x [expr { $y - 1.5 * $stage }]] -buffer_name dpr_cfg_clk_delay_$stage
  }
  estimate_parasitics -placement
}

set stage_count 0
if { [lindex $core_latency 0] - [lindex $cfg_latency 0] > 0 } {
  dpr::add_delay_stages $root_port $chain_buffer $chain_x $chain_y 0 1
  set first_latency [dpr::mean_clock_latency cfg_clk]
  dpr::add_delay_stages $root_port $chain_buffer $chain_x $chain_y 1 1
  set cfg_latency [dpr::mean_clock_latency cfg_clk]
  set stage_count 2
  set stage_delay [expr { [lindex $cfg_latency 0] - [lindex $first_latency 0] }]
  if { $stage_delay < 5.0 } {
    error "dpr: a delay stage on cfg_clk added only $stage_delay ps"
  }
  set needed [expr { round(([lindex $core_latency 0] - [lindex $cfg_latency 0]) / $stage_delay) }]
  if { $needed > 30 } {
    error "dpr: cfg_clk would need $needed more delay stages of $stage_delay ps"
  }
  if { $needed > 0 } {
    dpr::add_delay_stages $root_port $chain_buffer $chain_x $chain_y 2 $needed
    incr stage_count $needed
    set cfg_latency [dpr::mean_clock_latency cfg_clk]
  }
}
# The chain's supply pins are tied before the don't-touch mark, which
# global_connect skips (ODB-0383)
global_connect
if { $stage_count } {
  set_dont_touch [get_cells dpr_cfg_clk_delay_*]
}
puts [format "dpr: %d delay stages on cfg_clk, mean latency cfg_clk %.1f / %.1f ps against core_clk %.1f / %.1f ps" \
  $stage_count {*}$cfg_latency {*}$core_latency]

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(DPR_SDC_FILE)

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port-register branches
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, and every port register must
# arrive within 30 ps of it. The tree builder balances the gated subtrees
# against the register tree coarsely: on the first tree of the 4.32 um
# floorplan three of the egress register's eight gate slices came 45 to 62 ps
# ahead of the mean at SS. The payload and recirculation capture registers
# hang from branch heads of their own (clock_pre.tcl), which came 14 to 41 ps
# ahead on trial trees. Every branch head that drives port registers (those
# heads and the clock gates) is trimmed here by tree buffers ahead of its clock
# pin, 24 to 30 ps each. A branch takes buffers while its earliest port
# register is more than 20 ps ahead of the mean at SS, and then one more if
# that brings the mean of its port registers nearer the core_clk mean. A
# buffer that would put the branch's latest port register more than 20 ps
# after the mean is taken out again. The margin of 10 ps is for routing.
proc dpr::branch_offsets { flops mean } {
  set offsets {}
  foreach flop $flops {
    lappend offsets [expr { [get_property [get_pins [$flop getName]/CLK] arrival_max_rise] - $mean }]
  }
  return [list [tcl::mathfunc::min {*}$offsets] [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }] \
    [tcl::mathfunc::max {*}$offsets]]
}

# Clock gate or branch head above a flop, and the head's clock pin
proc dpr::branch_head { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 12 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { [string match ICG* $name] } {
      return [$inst findITerm CLK]
    }
    if { [string match clkbuf_capture_* [$inst getName]] } {
      return [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set port_flops {}
foreach pattern { hv_* pl_* rc_in_* eg_* hv_ready pl_tready rc_out_* } {
  lappend port_flops {*}[dpr::flops_loaded_by $pattern] {*}[dpr::flops_driving $pattern]
}
set port_flops [dpr::sort_insts [lsort -unique $port_flops]]
set branches {}
foreach flop $port_flops {
  set head_pin [dpr::branch_head $flop]
  if { $head_pin ne "" } {
    dict lappend branches [[$head_pin getInst] getName] $flop
  }
}

set early_limit -20.0
set late_limit 20.0
dict for { head_name flops } $branches {
  set head [$block findInst $head_name]
  set clock_pin [expr { [string match ICG* [[$head getMaster] getName]] ? "CLK" : "A" }]
  set label [string map {. _ / _ [ _ ] _ \\ {}} $head_name]
  set before [dpr::branch_offsets $flops [lindex [dpr::mean_clock_latency core_clk] 0]]
  set offsets $before
  set added 0
  for { set stage 0 } { $stage < 3 } { incr stage } {
    lassign $offsets earliest mean latest
    if { $earliest >= $early_limit && $mean >= 0.0 } {
      break
    }
    set feed [[$head findITerm $clock_pin] getNet]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_branch_${label}_$stage]
    set net [odb::dbNet_create $block clknet_branch_${label}_$stage]
    $net setSigType CLOCK
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    [$head findITerm $clock_pin] disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$head findITerm $clock_pin] connect $net
    global_connect
    estimate_parasitics -placement
    set trial [dpr::branch_offsets $flops [lindex [dpr::mean_clock_latency core_clk] 0]]
    set keep [expr { [lindex $trial 2] <= $late_limit && \
      ($earliest < $early_limit || abs([lindex $trial 1]) < abs($mean)) }]
    if { !$keep } {
      [$head findITerm $clock_pin] disconnect
      [$head findITerm $clock_pin] connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts [format "dpr: branch %s, buffer %d taken out (%.1f / %.1f / %.1f ps)" \
        $head_name $stage {*}$trial]
      break
    }
    set offsets $trial
    incr added
  }
  puts [format "dpr: branch %s, %d port registers from %.1f / %.1f / %.1f to %.1f / %.1f / %.1f ps (earliest / mean / latest) from the core_clk mean at SS, %d buffers" \
    $head_name [llength $flops] {*}$before {*}$offsets $added]
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Run 006 read 108.9 ps at TT, against 60 ps, on a lockup latch that hung
# alone on a cfg_clk trunk net 120 um from its driver, and 60 ps on four
# recirculation registers at the end of a long leaf. Such sinks move to a clone
# of their driver placed among them (flow/eco_lib.tcl).
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
dpr::split_slow_clock_nets 55.0
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port registers against the mean
# -----------------------------------------------------------------------------

set core_latency [dpr::mean_clock_latency core_clk]
set offsets {}
foreach flop $port_flops {
  set pin [get_pins -quiet [$flop getName]/CLK]
  if { [llength $pin] == 1 } {
    lappend offsets [list [expr { [get_property $pin arrival_max_rise] - [lindex $core_latency 0] }] [$flop getName]]
  }
}
set offsets [lsort -real -index 0 $offsets]
puts [format "dpr: port registers from the core_clk mean at SS, %.1f ps (%s) to %.1f ps (%s), %d registers" \
  {*}[lindex $offsets 0] {*}[lindex $offsets end] [llength $offsets]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The lockup latches stay DLLx1 in LVT, as every latch: in run 009 a setup
# pass made one a DLLx2 in RVT
set_dont_touch [get_cells scan_lockup_*]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# The kit's hold cells (HB*xp67, barred by the platform's *xp* rule) give 30 to
# 40 ps at FF in the area of a BUFx2, against 8 to 10 ps. They are freed for the
# hold pass only, in RVT, the slowest threshold.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
