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
