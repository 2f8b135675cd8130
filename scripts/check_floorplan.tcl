# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to floorplan and scan targets
# -----------------------------------------------------------------------------

# =============================================================================
# Targets
# =============================================================================

# Rounding the outline to rows and sites moves utilization by well under a point
set target_utilization     46.0
set utilization_tolerance  1.0
set target_aspect          1.5
set aspect_tolerance       0.01
set macro_clearance        15.0
set flush_tolerance        0.001
set channel_range          {14.0 18.0}
set pair_overlap           0.9
set chain_count            24
set chain_balance          0.10
set top_signal_layer       7
set recirculation_layers   {M4 M6}

set macro_counts  {fakeram_256x64 2 fakeregfile_128x64 8}
set pin_edges {
  north {hv_* pl_* cfg_* core_clk core_rst_n}
  south {eg_* scan_* test_mode}
  east  {rc_in_*}
  west  {rc_out_*}
}

# =============================================================================
# Reporting
# =============================================================================

set failures 0
set printed_limit 10

# Long runs of one item are cut to the first few lines
proc fail {item message} {
  global failures failed_items printed_limit
  incr failures
  if {[incr failed_items($item)] <= $printed_limit} {
    puts "FAIL  $item: $message"
  }
}

proc pass {item message} {
  puts "ok    $item: $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [master_of $inst]]
}

proc is_latch {inst} {
  return [regexp {^(DHL|DLL)} [master_of $inst]]
}

# Driver of a net, as {bterm NAME} or {iterm ITERM}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_source {inst} {
  global clock_cache
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_cache($name)]} {
      return $clock_cache($name)
    }
    lappend visited $name
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "bterm"} {
      set source [lindex $driver 1]
      break
    }
    if {[lindex $driver 0] ne "iterm"} {
      set source ""
      break
    }
    set gate [[lindex $driver 1] getInst]
    set input [expr {[regexp {^ICG} [master_of $gate]] ? "CLK" : "A"}]
    set iterm [$gate findITerm $input]
    if {$iterm eq "NULL" || [llength $visited] > 64} {
      set source ""
      break
    }
    set net [$iterm getNet]
  }
  if {![info exists source]} {
    set source ""
  }
  foreach name $visited {
    set clock_cache($name) $source
  }
  return $source
}

# Chain successors of a net, through buffers: SI pins, latch inputs, scan outputs
proc chain_sinks {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_latch $inst] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_buffer $inst]} {
      lappend found {*}[chain_sinks [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

# =============================================================================
# Inputs
# =============================================================================

set project_root [file dirname [file dirname [file normalize [info script]]]]

if {[catch {

  if {![info exists ::env(DPR_PLACED_ODB)]} {
    error "DPR_PLACED_ODB names no placed database"
  }
  set odb_path $::env(DPR_PLACED_ODB)
  set entry_path [file join [file dirname $odb_path] 2_floorplan.odb]
  if {[info exists ::env(DPR_ENTRY_ODB)]} {
    set entry_path $::env(DPR_ENTRY_ODB)
  }
  set config_path [file join $project_root flow config.mk]
  if {[info exists ::env(DPR_FLOW_CONFIG)]} {
    set config_path $::env(DPR_FLOW_CONFIG)
  }
  foreach path [list $odb_path $entry_path $config_path] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  # Flow settings
  set settings [dict create]
  set handle [open $config_path]
  foreach line [split [read $handle] "\n"] {
    regsub {\s+#.*$} $line {} line
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  foreach name {DPR_UTILIZATION DPR_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
      error "$config_path sets no $name"
    }
  }

  read_db $odb_path
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  if {$core_x1 <= $core_x0 || $core_y1 <= $core_y0} {
    error "$odb_path has no core area"
  }
  puts "check_floorplan: [file normalize $odb_path] with [file normalize $config_path]"
  puts "check_floorplan: placement entry [file normalize $entry_path]"

  # ===========================================================================
  # Flow settings
  # ===========================================================================

  set value [dict get $settings DPR_UTILIZATION]
  if {![string is double -strict $value] || abs($value * 100.0 - $target_utilization) > 1e-6} {
    fail settings "DPR_UTILIZATION is $value, the target is [expr {$target_utilization / 100.0}]"
  } else {
    pass settings "DPR_UTILIZATION $value"
  }

  set value [dict get $settings DPR_ASPECT]
  if {![string is double -strict $value] || abs($value - $target_aspect) > 1e-6} {
    fail settings "DPR_ASPECT is $value, the target is $target_aspect"
  } else {
    pass settings "DPR_ASPECT $value"
  }

  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set value [dict get $settings $name]
    if {![regexp {^M([0-9]+)$} $value -> level] || $level < 1 || $level > $top_signal_layer} {
      fail layers "$name is $value, signals stay on M1 to M$top_signal_layer"
    } else {
      pass layers "$name $value"
    }
  }

  foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set value [dict get $settings $name]
    if {![string is double -strict $value] || $value <= 0} {
      fail keepout "$name is $value, macros need a row halo"
    }
  }
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]

  # ===========================================================================
  # Outline and utilization
  # ===========================================================================

  set width [microns [expr {$die_x1 - $die_x0}]]
  set height [microns [expr {$die_y1 - $die_y0}]]
  set aspect [expr {$width / $height}]
  if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    fail outline [format "die %.2f x %.2f um, aspect %.3f, target %.2f east-west" $width $height $aspect $target_aspect]
  } else {
    pass outline [format "die %.2f x %.2f um, aspect %.3f" $width $height $aspect]
  }

  # Cells and macros over the core at placement entry, taps, fill and end caps
  # aside. Timing-driven global placement resizes and buffers, so the entry
  # database is read for this item alone.
  set entry_db [odb::dbDatabase_create]
  odb::read_db $entry_db $entry_path
  set entry_block [[$entry_db getChip] getBlock]
  set entry_core [$entry_block getCoreArea]
  set cell_area 0.0
  foreach inst [$entry_block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$entry_core dx]] * [microns [$entry_core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail utilization [format "%.2f%% of %.0f um2 at placement entry, target %.1f%% within %.1f points" $utilization $core_area $target_utilization $utilization_tolerance]
  } else {
    pass utilization [format "%.2f%% of %.0f um2 at placement entry" $utilization $core_area]
  }
  odb::dbDatabase_destroy $entry_db

  # Placed instances, grouped
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]} {
      lappend cells $inst
    }
  }

  # ===========================================================================
  # Macros
  # ===========================================================================

  set found_counts [dict create]
  foreach inst $macros {
    dict incr found_counts [master_of $inst]
  }
  dict for {master count} $macro_counts {
    set found [expr {[dict exists $found_counts $master] ? [dict get $found_counts $master] : 0}]
    if {$found != $count} {
      fail macros "$found of $master, expected $count"
    }
  }
  if {[llength $macros] != 10} {
    fail macros "[llength $macros] macros, expected 10"
  }

  # Placement, clearance and pin edge of each macro
  set macro_bottom $die_y1
  set center_x [expr {($die_x0 + $die_x1) / 2}]
  set center_y [expr {($die_y0 + $die_y1) / 2}]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set macro_bottom [expr {min($macro_bottom, $y0)}]

    if {![$inst isFixed]} {
      fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      fail macros "$name lies outside the core"
    }

    foreach {side gap} [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
                             south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] {
      set gap [microns $gap]
      if {$gap > $flush_tolerance && $gap < $macro_clearance - $flush_tolerance} {
        fail clearance [format "%s is %.3f um from the %s core edge, neither flush nor %.0f um" $name $gap $side $macro_clearance]
      }
    }

    # Pin edge from the signal pins' mean position
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} {
      error "$name has no signal pins"
    }
    set mean_x [expr {$sum_x / $pins}]
    set mean_y [expr {$sum_y / $pins}]
    set distances [list west [expr {$mean_x - $x0}] east [expr {$x1 - $mean_x}] \
                        south [expr {$mean_y - $y0}] north [expr {$y1 - $mean_y}]]
    set pin_edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set facing($name) $pin_edge

    # Quadrant
    set inst_x [expr {($x0 + $x1) / 2}]
    set inst_y [expr {($y0 + $y1) / 2}]
    set quadrant [expr {$inst_y > $center_y ? "north" : "south"}][expr {$inst_x > $center_x ? "-east" : "-west"}]
    set wanted [expr {[master_of $inst] eq "fakeram_256x64" ? "north-west" : "north-east"}]
    if {$quadrant ne $wanted} {
      fail macros "$name sits in the $quadrant quadrant, expected $wanted"
    }
  }

  # Pin-facing pairs across a shared channel, nearest partner first
  set opposite {west east east west south north north south}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set edge $facing($name)
    set partner ""
    foreach other $macros {
      if {$other eq $inst || [master_of $other] ne [master_of $inst]} {
        continue
      }
      if {$facing([$other getName]) ne [dict get $opposite $edge]} {
        continue
      }
      set other_box [$other getBBox]
      switch $edge {
        east  { set gap [expr {[$other_box xMin] - [$box xMax]}] }
        west  { set gap [expr {[$box xMin] - [$other_box xMax]}] }
        north { set gap [expr {[$other_box yMin] - [$box yMax]}] }
        south { set gap [expr {[$box yMin] - [$other_box yMax]}] }
      }
      if {$edge in {east west}} {
        set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set span [expr {[$box yMax] - [$box yMin]}]
      } else {
        set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set span [expr {[$box xMax] - [$box xMin]}]
      }
      if {$gap > 0 && $overlap >= $pair_overlap * $span && ($partner eq "" || $gap < $nearest)} {
        set partner [$other getName]
        set nearest $gap
      }
    }
    if {$partner eq ""} {
      fail orientation "$name ([$inst getOrient], pins $edge) faces no mirrored partner"
      continue
    }
    set channel [microns $nearest]
    if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
      fail orientation [format "%s and %s share a %.2f um channel, outside %s um" $name $partner $channel [join $channel_range " to "]]
    } else {
      pass orientation [format "%s (%s) faces %s across %.2f um" $name [$inst getOrient] $partner $channel]
    }
  }

  # Row halo. Global placement leaves cells unlegalized, so only the rows that
  # legalization will use are held to the halo.
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
        fail keepout "row [$row getName] enters the halo of [$inst getName]"
        incr intruders
      }
    }
  }
  if {$intruders == 0} {
    pass keepout [format "no row within %.2f x %.2f um of a macro" [microns $halo_x] [microns $halo_y]]
  }

  # ===========================================================================
  # Pins
  # ===========================================================================

  set placed_pins 0
  set edge_misses 0
  set layer_misses 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set wanted ""
    dict for {edge patterns} $pin_edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail pins "$name has no pin shape"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set layer [[$box getTechLayer] getName]
        set distances [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                            south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        if {$wanted eq "" || $edge ne $wanted} {
          fail pins "$name sits on the $edge edge, expected [expr {$wanted eq {} ? {no edge listed} : $wanted}]"
          incr edge_misses
        }
        if {![regexp {^M([0-9]+)$} $layer -> level] || $level > $top_signal_layer} {
          fail layers "$name is on $layer"
          incr layer_misses
        }
        if {[string match rc_* $name] && $layer ni $recirculation_layers} {
          fail pins "$name is on $layer, expected [join $recirculation_layers { or }]"
          incr layer_misses
        }
        set pin_y($name) [expr {($y0 + $y1) / 2}]
        set pin_x($name) [expr {($x0 + $x1) / 2}]
      }
    }
    incr placed_pins
  }
  if {$edge_misses == 0} {
    pass pins "$placed_pins ports, each on its edge"
  }
  if {$layer_misses == 0} {
    pass layers "every pin on M1 to M$top_signal_layer, recirculation on [join $recirculation_layers { and }]"
  }

  # Recirculation heights
  set height_misses 0
  set pairs 0
  foreach name [array names pin_y rc_in_*] {
    set partner [string map {rc_in_ rc_out_} $name]
    if {![info exists pin_y($partner)]} {
      fail heights "$name has no $partner"
      incr height_misses
      continue
    }
    if {$pin_y($name) != $pin_y($partner)} {
      fail heights [format "%s at %.3f um, %s at %.3f um" $name [microns $pin_y($name)] $partner [microns $pin_y($partner)]]
      incr height_misses
    }
    foreach bit [list $name $partner] {
      if {$pin_y($bit) >= $macro_bottom} {
        fail heights [format "%s at %.3f um is not below the macros (%.3f um)" $bit [microns $pin_y($bit)] [microns $macro_bottom]]
        incr height_misses
      }
    }
    incr pairs
  }
  if {$pairs != 513} {
    fail heights "$pairs recirculation pin pairs, expected 513"
  } elseif {$height_misses == 0} {
    pass heights [format "513 pairs level across, all below %.3f um" [microns $macro_bottom]]
  }

  # Egress lane order along the south edge
  set lanes {}
  for {set lane 0} {$lane < 64} {incr lane} {
    set sum 0.0
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      if {![info exists pin_x(eg_tdata\[$bit\])]} {
        error "eg_tdata\[$bit\] has no pin"
      }
      set sum [expr {$sum + $pin_x(eg_tdata\[$bit\])}]
    }
    lappend lanes [expr {$sum / 8}]
  }
  if {$lanes ne [lsort -real -increasing $lanes] && $lanes ne [lsort -real -decreasing $lanes]} {
    fail pins "eg_tdata byte lanes are not in lane order along the south edge"
  } else {
    pass pins "eg_tdata byte lanes in lane order"
  }

  # ===========================================================================
  # Scan
  # ===========================================================================

  set scan_flops {}
  set synchronizer_flops 0
  set plain_flops 0
  foreach inst $cells {
    set master [master_of $inst]
    if {[regexp {^SDF} $master]} {
      lappend scan_flops $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
      if {[regexp {^DFFASRHQN} $master] && [regexp {u_(first|second)_stage$} [$inst getName]]} {
        incr synchronizer_flops
      } else {
        fail scan "[$inst getName] is a plain $master"
        incr plain_flops
      }
    }
  }
  if {$synchronizer_flops != 4} {
    fail scan "$synchronizer_flops reset synchronizer stages, expected 4"
  }
  if {$plain_flops == 0 && [llength $scan_flops] > 0} {
    pass scan "[llength $scan_flops] scan flops, $synchronizer_flops reset synchronizer stages"
  } elseif {[llength $scan_flops] == 0} {
    fail scan "no scan flops"
  }

  # Chains from scan_in, stitched or not at all
  set stitched 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    if {[llength [chain_sinks [$bterm getNet] 0]] > 0} {
      incr stitched
    }
  }
  if {$stitched == 0} {
    puts "note  chains: not stitched in this database, not judged"
  } elseif {$stitched != $chain_count} {
    fail chains "$stitched of $chain_count scan inputs lead anywhere"
  } else {
    set chain_failures $failures
    set lengths {}
    set ends {}
    array set on_chain {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set last_clock ""
      set latch_since_last 0
      set last_flop ""
      while {1} {
        set sinks [chain_sinks $net 0]
        if {[llength $sinks] != 1} {
          fail chains "chain $chain forks or stops after $length flops ([llength $sinks] successors)"
          break
        }
        lassign [lindex $sinks 0] kind element
        if {$kind eq "port"} {
          lappend ends $element
          if {$last_flop ne "" && [regexp {_sync[./]first_stage} [$last_flop getName]]} {
            fail chains "chain $chain ends on synchronizer stage [$last_flop getName]"
          }
          break
        }
        if {$kind eq "latch"} {
          set latch_since_last 1
          set net [output_net $element]
          continue
        }
        set name [$element getName]
        if {[info exists on_chain($name)]} {
          fail chains "chain $chain meets $name twice"
          break
        }
        set on_chain($name) $chain
        if {$last_flop ne "" && [regexp {^(.*_sync)[./]first_stage} [$last_flop getName]  -> prefix] && ![string match "$prefix*" $name]} {
          fail chains "synchronizer stage [$last_flop getName] is followed by $name"
        }
        set clock [clock_source $element]
        if {$last_clock ne "" && $clock ne $last_clock && !$latch_since_last} {
          fail chains "chain $chain passes from $last_clock to $clock at $name without a lockup latch"
        }
        set last_clock $clock
        set latch_since_last 0
        set last_flop $element
        incr length
        set net [output_net $element]
      }
      lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > $chain_balance * $longest} {
      fail chains "chain lengths $shortest to $longest, beyond [expr {round($chain_balance * 100)}]%"
    }
    if {[llength [lsort -unique $ends]] != $chain_count} {
      fail chains "[llength [lsort -unique $ends]] distinct scan outputs reached, expected $chain_count"
    }
    if {[array size on_chain] != [llength $scan_flops]} {
      fail chains "[array size on_chain] of [llength $scan_flops] scan flops on a chain"
    }
    if {$failures == $chain_failures} {
      pass chains "$chain_count chains of $shortest to $longest flops"
    }
  }

} message]} {
  puts "FAIL  check_floorplan: $message"
  exit 1
}

# =============================================================================
# Verdict
# =============================================================================

foreach item [lsort [array names failed_items]] {
  if {$failed_items($item) > $printed_limit} {
    puts "FAIL  $item: [expr {$failed_items($item) - $printed_limit}] more"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failure(s) in [array size failed_items] item(s)"
  exit 1
}
puts "check_floorplan: every item passed"
exit 0
