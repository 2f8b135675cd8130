# -----------------------------------------------------------------------------
# clock_pre.tcl
# Macro clock pins off the tree before CTS
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# The tree builder would give the ten macros a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off here and joined to the
# nearest leaf of the register tree once it is built (clock_post.tcl).
set ::dpr_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![dpr::is_macro $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [regexp {^[wr]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend ::dpr_macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "dpr: [expr { [llength $::dpr_macro_clocks] / 2 }] macro clock pins held off the tree"

# -----------------------------------------------------------------------------
# Capture branches
# -----------------------------------------------------------------------------

# Inputs are held only to the mean clock arrival, so a capture register that
# the tree clocks after the mean needs 40 to 50 ps of hold delay at FF on every
# bit. On the stock tree the free-running capture registers of the payload and
# recirculation inputs sat up to 33 ps after the mean at SS, at the bottom of
# the eleven-level register tree, while the header capture registers, behind
# their clock gate, got a subtree of their own and sat 9 to 23 ps ahead of the
# mean. A clock buffer now heads each of the two groups, so that the tree
# builder gives them a subtree hung from the gate level in the same way.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach { group patterns } { payload { pl_* } recirculation { rc_in_* } } {
  set flops {}
  foreach pattern $patterns {
    lappend flops {*}[dpr::flops_loaded_by $pattern]
  }
  set pins {}
  set x 0
  set y 0
  foreach flop [dpr::sort_insts $flops] {
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    if { $net eq "NULL" || [$net getName] ne "core_clk" } {
      continue
    }
    lappend pins $clock_pin
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  if { [llength $pins] == 0 } {
    error "dpr: no free-running capture register for the $group inputs"
  }
  set root [$block findNet core_clk]
  set buffer [odb::dbInst_create $block $branch_master clkbuf_capture_$group]
  set net [odb::dbNet_create $block core_clk_capture_$group]
  $net setSigType CLOCK
  $buffer setLocation [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  puts "dpr: [llength $pins] $group capture registers behind clkbuf_capture_$group"
}
global_connect
