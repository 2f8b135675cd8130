# -----------------------------------------------------------------------------
# dpr.tcl
# Queries, counts and checks shared by the flow hooks
# -----------------------------------------------------------------------------

namespace eval dpr {}

# -----------------------------------------------------------------------------
# Units and shapes
# -----------------------------------------------------------------------------

proc dpr::dbu { microns } {
  set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { round($microns * $per_micron) }]
}

proc dpr::um { dbu } {
  set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double($dbu) / $per_micron }]
}

# Core area as {xl yl xh yh} in microns
proc dpr::core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dpr::um [$core xMin]] [dpr::um [$core yMin]] \
    [dpr::um [$core xMax]] [dpr::um [$core yMax]]]
}

proc dpr::die_box { } {
  set die [[ord::get_db_block] getDieArea]
  return [list [dpr::um [$die xMin]] [dpr::um [$die yMin]] \
    [dpr::um [$die xMax]] [dpr::um [$die yMax]]]
}

proc dpr::find_site { name } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if { $site ne "NULL" } {
      return $site
    }
  }
  error "dpr: no site $name"
}

# Round down to a grid in microns
proc dpr::snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# -----------------------------------------------------------------------------
# Object queries
# -----------------------------------------------------------------------------

# Instances of one master, in dictionary order of their names
proc dpr::instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc dpr::is_macro { inst } {
  return [expr { [[$inst getMaster] getType] eq "BLOCK" }]
}

proc dpr::is_flop { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc dpr::is_scan_flop { master } {
  return [string match {SDF*} [$master getName]]
}

proc dpr::is_physical_only { master } {
  return [expr { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} }]
}

proc dpr::is_repeater { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Flops fed from ports matching a pattern, through repeaters only
proc dpr::flops_loaded_by { port_pattern } {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $port_pattern [$bterm getName]] || [$bterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$bterm getNet]]
    for { set depth 0 } { $depth < 4 && [llength $nets] } { incr depth } {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [dpr::is_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "D" } {
            lappend flops $inst
          } elseif { [dpr::is_repeater [$inst getMaster]] } {
            foreach output [$inst getITerms] {
              if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dpr::sort_insts $flops]
}

# Database instances, each once, in the order of their names. A plain lsort
# orders the handles by their addresses, which change from run to run: the
# recirculation strips' member order in 2_2_floorplan_macro differed between
# two builds of one commit (run 018), and every later stage with it.
proc dpr::sort_insts { insts } {
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
}

# Flops driving ports matching a pattern, through repeaters only
proc dpr::flops_driving { port_pattern } {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $port_pattern [$bterm getName]] || [$bterm getNet] eq "NULL" } {
      continue
    }
    set net [$bterm getNet]
    for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [dpr::is_flop [$inst getMaster]] } {
        lappend flops $inst
        break
      }
      if { ![dpr::is_repeater [$inst getMaster]] } {
        break
      }
      set net "NULL"
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          set net [$input getNet]
        }
      }
    }
  }
  return [dpr::sort_insts $flops]
}

# Nets at the bottom of a clock tree: those that reach a flop's clock pin,
# found by walking down through the tree's buffers and inverters. Clock gates
# stop the walk, so a free-running pin never lands on a gated branch.
proc dpr::clock_leaves { root } {
  set leaves {}
  set nets [list $root]
  set seen {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [dpr::is_flop $master] } {
        set leaf 1
      } elseif { [dpr::is_repeater $master] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if { $leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

# Cells, flops, area, Vt mix and instances that the kit update bans
proc dpr::write_counts { block path stage } {
  set banned {}
  if { [info exists ::env(DPR_BANNED_LIST)] } {
    set handle [open $::env(DPR_BANNED_LIST)]
    set banned [split [string trim [read $handle]] "\n"]
    close $handle
  }
  if { [llength $banned] == 0 } {
    error "dpr: the banned-cell list DPR_BANNED_LIST is missing or empty"
  }

  set cells 0
  set flops 0
  set scan_flops 0
  set slvt 0
  set banned_count 0
  set cell_area 0.0
  set flop_area 0.0
  set macro_count 0
  set macro_area 0.0
  set physical 0
  set clocked_off_lvt {}
  set per_micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron }]
    if { [dpr::is_macro $inst] } {
      incr macro_count
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [dpr::is_physical_only $master] } {
      incr physical
      continue
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    set name [$master getName]
    if { [dpr::is_flop $master] } {
      incr flops
      set flop_area [expr { $flop_area + $area }]
      if { [dpr::is_scan_flop $master] } {
        incr scan_flops
      }
    }
    if { [string match {*_SL} $name] } {
      incr slvt
    }
    # Flops, latches and clock gates are LVT in the plan
    if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] && ![string match *_ASAP7_75t_L $name] } {
      lappend clocked_off_lvt "[$inst getName] $name"
    }
    if { $name in $banned } {
      incr banned_count
    }
  }

  set slvt_share [expr { $cells ? 100.0 * $slvt / $cells : 0.0 }]
  set lines [list \
    [format "%-24s %s" "stage" $stage] \
    [format "%-24s %d" "cells" $cells] \
    [format "%-24s %d" "flops" $flops] \
    [format "%-24s %d" "scan_flops" $scan_flops] \
    [format "%-24s %.1f" "cell_area_um2" $cell_area] \
    [format "%-24s %.1f" "flop_area_um2" $flop_area] \
    [format "%-24s %d" "macros" $macro_count] \
    [format "%-24s %.1f" "macro_area_um2" $macro_area] \
    [format "%-24s %d" "physical_only_cells" $physical] \
    [format "%-24s %d" "slvt_cells" $slvt] \
    [format "%-24s %.1f" "slvt_pct" $slvt_share] \
    [format "%-24s %d" "banned_on_update" $banned_count] \
    [format "%-24s %d" "clocked_not_lvt" [llength $clocked_off_lvt]]]

  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  foreach entry $clocked_off_lvt {
    puts "dpr: clocked cell not in LVT: $entry"
  }
  if { $slvt_share > 35.0 } {
    puts "dpr: SLVT share $slvt_share % is above the specification's 35 %"
  }
  return [dict create cells $cells flops $flops cell_area $cell_area \
    macro_area $macro_area slvt_pct $slvt_share banned $banned_count \
    clocked_off_lvt $clocked_off_lvt]
}

# Cells and macros over the core, without and with taps
proc dpr::write_utilization { path } {
  set block [ord::get_db_block]
  set per_micron [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron }]
    if { [dpr::is_macro $inst] } {
      set macros [expr { $macros + $area }]
    } elseif { [dpr::is_physical_only $master] } {
      set taps [expr { $taps + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  lassign [dpr::core_box] xl yl xh yh
  lassign [dpr::die_box] die_xl die_yl die_xh die_yh
  set core [expr { ($xh - $xl) * ($yh - $yl) }]
  set lines [list \
    [format "%-24s %.3f x %.3f" "die_um" [expr { $die_xh - $die_xl }] [expr { $die_yh - $die_yl }]] \
    [format "%-24s %.4f" "die_aspect" [expr { ($die_xh - $die_xl) / ($die_yh - $die_yl) }]] \
    [format "%-24s %.3f x %.3f" "core_um" [expr { $xh - $xl }] [expr { $yh - $yl }]] \
    [format "%-24s %.1f" "core_area_um2" $core] \
    [format "%-24s %.1f" "cell_area_um2" $cells] \
    [format "%-24s %.1f" "tap_area_um2" $taps] \
    [format "%-24s %.1f" "macro_area_um2" $macros] \
    [format "%-24s %.2f" "utilization_pct" [expr { 100.0 * ($cells + $macros) / $core }]] \
    [format "%-24s %.2f" "utilization_taps_pct" [expr { 100.0 * ($cells + $macros + $taps) / $core }]]]
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Setup WNS, TNS, failing endpoints and the worst paths at one corner. Endpoints
# under the window (ps) are grouped by the units at both ends.
proc dpr::write_timing { corner path label { count 20 } { window 100.0 } } {
  set worst [find_timing_paths -path_delay max -corner $corner -slack_max $window \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst [lsort -command dpr::by_slack $worst]
  set failing {}
  set tns 0.0
  foreach path_end $worst {
    if { [get_property $path_end slack] < 0 } {
      lappend failing $path_end
      set tns [expr { $tns + [get_property $path_end slack] }]
    }
  }
  set wns [expr { [llength $worst] ? [get_property [lindex $worst 0] slack] : "above $window" }]

  set units {}
  foreach path_end $worst {
    set from [dpr::unit_of [get_full_name [get_property $path_end startpoint]]]
    set to [dpr::unit_of [get_full_name [get_property $path_end endpoint]]]
    dict incr units "$from -> $to"
  }

  set lines [list \
    [format "%-24s %s" "corner" $corner] \
    [format "%-24s %s" "parasitics" $label] \
    [format "%-24s %s" "wns_ps" [expr { [string is double $wns] ? [format %.1f $wns] : $wns }]] \
    [format "%-24s %.1f" "tns_ps" $tns] \
    [format "%-24s %d" "failing_endpoints" [llength $failing]] \
    [format "%-24s %d" "endpoints_under_window" [llength $worst]] \
    "" "Endpoints under $window ps by unit" ""]
  foreach { pair number } [lsort -stride 2 -index 1 -integer -decreasing $units] {
    lappend lines [format "%8d  %s" $number $pair]
  }
  lappend lines "" "Worst endpoints" "" [format "%9s  %-60s %s" slack_ps startpoint endpoint]
  foreach path_end [lrange $worst 0 [expr { $count - 1 }]] {
    lappend lines [format "%9.1f  %-60s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }

  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join [lrange $lines 0 40] "\n"]
}

proc dpr::by_slack { first second } {
  return [expr { [get_property $first slack] < [get_property $second slack] ? -1 : 1 }]
}

# First name component of a pin (unit instance, or the port itself)
proc dpr::unit_of { name } {
  if { [string first / $name] < 0 } {
    return "port [regsub {\[.*} $name {}]"
  }
  return [lindex [split $name "./"] 0]
}

# -----------------------------------------------------------------------------
# Checks that stop the flow
# -----------------------------------------------------------------------------

# Reads the SDC again and fails on any name that matches nothing
proc dpr::check_sdc_names { sdc_file } {
  sta::redirect_string_begin
  set failed [catch { read_sdc $sdc_file } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    error "dpr: reading $sdc_file failed: $message"
  }
  set misses [regexp -all -inline -line {^.*not found.*$} $text]
  if { [llength $misses] } {
    puts [join $misses "\n"]
    error "dpr: $sdc_file names [llength $misses] object(s) that match nothing"
  }
  puts "dpr: every name in $sdc_file matches an object"
}

# check_setup prints nothing when every endpoint is constrained. Before the
# chains are stitched, open scan inputs (SI) may be excused.
proc dpr::check_constrained { { excuse_open_scan_inputs 0 } } {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]

  set problems {}
  set excused 0
  set section ""
  foreach line [split $text "\n"] {
    if { [regexp {^Warning: (.*)$} $line -> section] } {
      continue
    }
    if { ![regexp {^\s+(\S+)\s*$} $line -> object] } {
      if { [string trim $line] ne "" } {
        lappend problems $line
      }
      continue
    }
    if { $excuse_open_scan_inputs && [string match */SI $object] } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $object]]
      if { [llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL" } {
        incr excused
        continue
      }
    }
    lappend problems "$section $object"
  }
  if { [llength $problems] } {
    set groups {}
    foreach problem $problems {
      regsub {[^/ ]*(/[A-Z]+)?$} $problem {*\1} group
      dict incr groups $group
    }
    dict for { group count } $groups {
      puts [format "%6d  %s" $count $group]
    }
    error "dpr: check_setup found [llength $problems] unconstrained or unclocked items"
  }
  puts "dpr: check_setup is clean ($excused open scan inputs excused)"
}

# Each supply net must reach every instance's supply pins through the grid.
# Before placement, -floorplanning leaves out the unplaced cells.
proc dpr::check_supplies { args } {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    incr nets
    if { [catch { check_power_grid -net [$net getName] {*}$args -error_file \
        [file join $::env(REPORTS_DIR) grid_[$net getName].rpt] } message] } {
      error "dpr: supply [$net getName] is not connected: $message"
    }
  }
  if { $nets < 2 } {
    error "dpr: expected VDD and VSS, found $nets supply nets"
  }
  puts "dpr: every supply net passes check_power_grid"
}

# Macros inside the core, on the manufacturing grid, fixed, apart, and either
# flush with the core edge or clear of it
proc dpr::check_macros { edge_clearance { flush_tolerance 0.001 } } {
  lassign [dpr::core_box] core_xl core_yl core_xh core_yh
  set boxes {}
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dpr::is_macro $inst] } {
      continue
    }
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set xl [dpr::um [$box xMin]]
    set yl [dpr::um [$box yMin]]
    set xh [dpr::um [$box xMax]]
    set yh [dpr::um [$box yMax]]
    if { $xl < $core_xl - 1e-6 || $yl < $core_yl - 1e-6 || $xh > $core_xh + 1e-6 || $yh > $core_yh + 1e-6 } {
      lappend problems "$name lies outside the core"
    }
    foreach { low high edge } [list $xl $xh x $yl $yh y] {
      set low_gap [expr { $low - ($edge eq "x" ? $core_xl : $core_yl) }]
      set high_gap [expr { ($edge eq "x" ? $core_xh : $core_yh) - $high }]
      foreach gap [list $low_gap $high_gap] {
        if { $gap > $flush_tolerance && $gap < $edge_clearance - 1e-6 } {
          lappend problems "$name is [format %.2f $gap] um from the core edge"
        }
      }
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name oxl oyl oxh oyh
      if { $xl < $oxh - 1e-6 && $oxl < $xh - 1e-6 && $yl < $oyh - 1e-6 && $oyl < $yh - 1e-6 } {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $xl $yl $xh $yh]
  }
  if { [llength $problems] } {
    puts [join $problems "\n"]
    error "dpr: [llength $problems] macro placement problem(s)"
  }
  puts "dpr: [llength $boxes] macros are legal"
}
