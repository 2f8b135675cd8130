# -----------------------------------------------------------------------------
# eco_lib.tcl
# Procedures of the ECO stage on the routed database
# -----------------------------------------------------------------------------

namespace eval dpr {}

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

# LVT, RVT and SLVT cells share one footprint and one pin layout, so a swap
# between them needs no placement or routing change. FLAVOUR is L, R or SL.
# The platform's SDF* and ICG* patterns keep synthesis and repair from
# mapping to scan flops and clock gates; they do not bar another threshold of
# a scan flop already placed, so flops are checked against the rest of the
# list only.
proc dpr::vt_twin { master_name flavour } {
  if { ![regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$flavour" twin] } {
    return ""
  }
  if { $twin eq $master_name } {
    return ""
  }
  set flop [regexp {^(DFF|SDF|ICG)} $twin]
  foreach pattern $::env(DONT_USE_CELLS) {
    if { $flop && $pattern in {SDF* ICG*} } {
      continue
    }
    if { [string match $pattern $twin] } {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $twin]
  if { $master eq "NULL" } {
    return ""
  }
  return $master
}

proc dpr::slvt_twin { master_name } {
  return [dpr::vt_twin $master_name SL]
}

# The worst slack through an instance's output pins: setup at the slow
# corner (max) or hold at the fast corner (min). OpenSTA's slack_max and
# slack_min pin properties stopped this build (SIGBUS), so a path search
# through each pin gives the figure.
proc dpr::output_slack { inst side } {
  set corner [expr { $side eq "max" ? "slow" : "fast" }]
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] != 1 } {
      continue
    }
    foreach path [find_timing_paths -path_delay $side -corner $corner -through $pin] {
      set slack [get_property $path slack]
      if { $slack ne "" && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# The plan clocks every flop, latch and clock gate in LVT. Each one found in
# another threshold goes back to its LVT twin, which has the same footprint
# and pins, so no placement or routing changes. Returns the count.
proc dpr::restore_lvt_clocked { } {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] || [string match *_ASAP7_75t_L $name] } {
      continue
    }
    set twin [dpr::vt_twin $name L]
    if { $twin eq "" } {
      error "dpr: [$inst getName] ($name) has no LVT twin outside the don't-use list"
    }
    puts "dpr: [$inst getName] $name -> [$twin getName]"
    # The lockup latches are kept from every repair by dont_touch, which
    # bars a master change too
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $kept
    incr restored
  }
  puts "dpr: $restored clocked cells restored to LVT"
  return $restored
}

# Each round swaps every logic cell on the paths under MARGIN ps of setup
# slack that has an SLVT twin outside the don't-use list, unless its output is
# within HOLD_GUARD ps of a hold miss. The margin covers the change in pin
# capacitance, which the extracted parasitics do not see.
proc dpr::swap_to_slvt { margin rounds { hold_guard -1e9 } } {
  set swapped 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $margin]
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
        if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] } {
          continue
        }
        set twin [dpr::slvt_twin [$master getName]]
        if { $twin eq "" } {
          continue
        }
        dict set candidates [$inst getName] [list $inst $twin]
      }
    }
    # A new path search frees the paths above, so the guard comes after.
    dict for { name entry } $candidates {
      if { [dpr::output_slack [lindex $entry 0] min] < $hold_guard } {
        dict unset candidates $name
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
    puts [format "dpr: round %d, %d endpoints under %.1f ps, %d cells swapped to SLVT" \
      $round [llength $paths] $margin [dict size $candidates]]
  }
  puts "dpr: $swapped threshold swaps to SLVT"
  return $swapped
}

# Each round swaps the logic cells on the paths under MARGIN ps of hold slack
# at the fast corner to RVT, unless their output is within SETUP_GUARD ps of
# a setup miss. Flops, latches and clock gates stay LVT, as the plan sets.
proc dpr::swap_to_rvt { margin rounds setup_guard } {
  set swapped 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $margin]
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
        if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] } {
          continue
        }
        set twin [dpr::vt_twin [$master getName] R]
        if { $twin eq "" } {
          continue
        }
        dict set candidates [$inst getName] [list $inst $twin]
      }
    }
    # A new path search frees the paths above, so the guard comes after.
    dict for { name entry } $candidates {
      if { [dpr::output_slack [lindex $entry 0] max] < $setup_guard } {
        dict unset candidates $name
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
    puts [format "dpr: round %d, %d endpoints under %.1f ps of hold, %d cells swapped to RVT" \
      $round [llength $paths] $margin [dict size $candidates]]
  }
  puts "dpr: $swapped threshold swaps to RVT"
  return $swapped
}

# -----------------------------------------------------------------------------
# Placement record
# -----------------------------------------------------------------------------

# The footprint of a master without its threshold flavour
# Each round swaps the driver of every signal net with a pin over its slew
# limit on the extraction to its SLVT twin, which drives the same wire faster
# and keeps footprint and pins, so that no placement or routing changes.
# Clocked cells and the drivers of clock nets keep their threshold, as the
# plan sets. Returns the count; misses left go to the placement edits.
proc dpr::swap_slew_drivers { rounds } {
  set swapped 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set misses [sta::max_slew_violation_count]
    if { $misses == 0 } {
      break
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set candidates [dict create]
    foreach line [split $text "\n"] {
      if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if { [llength $pin] != 1 } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] } {
          continue
        }
        set twin [dpr::slvt_twin [$master getName]]
        if { $twin ne "" } {
          dict set candidates [$inst getName] [list $inst $twin [$net getName]]
        }
      }
    }
    if { [dict size $candidates] == 0 } {
      break
    }
    dict for { name entry } $candidates {
      lassign $entry inst twin net_name
      puts "dpr: slew on $net_name, $name [[$inst getMaster] getName] -> [$twin getName]"
      $inst swapMaster $twin
      incr swapped
    }
    puts [format "dpr: round %d, %d slew misses, %d drivers swapped to SLVT" \
      $round $misses [dict size $candidates]]
  }
  puts "dpr: $swapped drivers swapped to SLVT for slew, [sta::max_slew_violation_count] slew misses left"
  return $swapped
}

proc dpr::footprint { master } {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
  return $base
}

# Name -> {footprint x y orient} of every placed standard cell
proc dpr::placement_record { } {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [dpr::is_physical_only $master] } {
      continue
    }
    lassign [$inst getLocation] x y
    dict set record [$inst getName] [list [dpr::footprint $master] $x $y [$inst getOrient]]
  }
  return $record
}

# Instances that are new, moved or of another footprint since RECORD
proc dpr::changed_instances { record } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [dpr::is_physical_only $master] } {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [dpr::footprint $master] $x $y [$inst getOrient]]
    if { ![dict exists $record $name] || [dict get $record $name] ne $now } {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes the new and resized cells around the others, which are locked for
# the call so that only the changed cells move. The changed cells keep one
# site free on either side: a new cell abutting a routed flop took every
# access point of its SE pin in run 009's ECO, and the detailed router then
# stopped with DRT-1231 even with that pin's net left routed.
proc dpr::legalize_changed { record } {
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { ![dict exists $record $name] } {
      lappend moving $name
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set now [list [dpr::footprint $master] $x $y [$inst getOrient]]
    if { [dict get $record $name] eq $now } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $name
    }
  }
  set padded [get_cells $moving]
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "dpr: [llength $locked] cells locked and [llength $moving] padded during legalization"
}

# Standard cells in the row of INST and the rows above and below whose
# outlines come within GAP microns of it in x
proc dpr::row_neighbours { rows inst gap } {
  set box [$inst getBBox]
  set reach [dpr::dbu $gap]
  set height [expr { [$box yMax] - [$box yMin] }]
  set xl [expr { [$box xMin] - $reach }]
  set xh [expr { [$box xMax] + $reach }]
  set found {}
  foreach y [list [expr { [$box yMin] - $height }] [$box yMin] [$box yMax]] {
    if { ![dict exists $rows $y] } {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry other oxl oxh
      if { $other ne $inst && $oxh >= $xl && $oxl <= $xh } {
        lappend found $other
      }
    }
  }
  return $found
}

# Removes the detailed wires of every signal net on a changed instance and on
# its neighbours in its own and the adjacent rows, so that the detailed router routes them again
# from their guides. A neighbour's pin can lose the access point that its old
# wire ends on once a new cell abuts it, and the router then stops with
# DRT-1231 on a net that no edit touched (a trial on run 006's database
# stopped so on a stack-buffer flop's scan enable). A negative GAP leaves the
# neighbours' wires in place.
# Clock nets and wide nets (scan_en, test_mode, the resets) keep their
# wires: no edit moves their pins, and rerouting scan_en from scratch stopped
# run 009's ECO with DRT-1231 on a stack-buffer flop's SE pin, whose access
# points the kept wires of other nets had taken.
namespace eval dpr {
  variable unroute_pin_limit 64
}

proc dpr::unroute_changed { record gap } {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
  set changed [dpr::changed_instances $record]
  set touched [dict create]
  foreach inst $changed {
    dict set touched [$inst getName] $inst
    if { $gap < 0 } {
      continue
    }
    foreach other [dpr::row_neighbours $rows $inst $gap] {
      dict set touched [$other getName] $other
    }
  }
  set nets [dict create]
  dict for { name inst } $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      if { [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { [llength [$net getITerms]] > $dpr::unroute_pin_limit } {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  set unrouted 0
  dict for { name net } $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts [format "dpr: %d changed cells and %d neighbours, %d nets unrouted" \
    [llength $changed] [expr { [dict size $touched] - [llength $changed] }] $unrouted]
  return $unrouted
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Register and latch clock pins whose slew at the slow corner exceeds LIMIT
# ps, grouped by the net that clocks them: {net {iterm ...} ...}
proc dpr::slow_clock_sinks { limit } {
  set groups [dict create]
  foreach clock_pin [get_pins */CLK] {
    set inst [[sta::sta_to_db_pin $clock_pin] getInst]
    set master [$inst getMaster]
    if { ![dpr::is_flop $master] && ![string match {DLL*} [$master getName]] } {
      continue
    }
    if { [get_property $clock_pin slew_max] <= $limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  return $groups
}

# Each net with such sinks gets a clone of its driver, a tree buffer, on the
# driver's own input net, placed at the centre of those sinks, which move to
# the clone. The sinks keep their depth in the tree, so their latency stays
# close, and the long branch that made the slew (a lockup latch hung on a
# trunk net, a leaf reaching into a recirculation strip) becomes the clone's
# input wire.
proc dpr::split_slow_clock_nets { limit } {
  set block [ord::get_db_block]
  set count 0
  dict for { net_name sinks } [dpr::slow_clock_sinks $limit] {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![dpr::is_repeater [$driver getMaster]] } {
      error "dpr: the clock net $net_name has no buffer driver"
    }
    set input_net ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    set xs 0
    set ys 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
    }
    set x [expr { round($xs / [llength $sinks]) }]
    set y [expr { round($ys / [llength $sinks]) }]
    set name [format "dpr_eco_clkbuf_%d" $count]
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    foreach iterm [$clone getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $input_net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $clone_net
      }
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "dpr: %d sinks of %s moved to %s at (%.2f, %.2f) on %s" \
      [llength $sinks] $net_name $name [dpr::um $x] [dpr::um $y] [$input_net getName]]
    incr count
  }
  return $count
}

# -----------------------------------------------------------------------------
# Reset synchronizer removal
# -----------------------------------------------------------------------------

# Puts COUNT buffers of BUFFER_CELL ahead of the asynchronous pins of the
# reset synchronizer SYNC that the reset port drives (not the tied ones), so
# that the release reaches the synchronizer after the hold window of the
# clock edge that launches it.
proc dpr::delay_reset_sync { sync count buffer_cell } {
  set loads {}
  set net_name ""
  foreach pin [get_pins ${sync}.*/*] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    if { [get_property $pin lib_pin_name] ni {SETN RESETN} } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set tied 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { $tied } {
      continue
    }
    if { $net_name ne "" && [$net getName] ne $net_name } {
      error "dpr: the reset pins of $sync are on more than one net"
    }
    set net_name [$net getName]
    lappend loads [get_full_name $pin]
  }
  if { [llength $loads] == 0 } {
    error "dpr: no reset pin of $sync"
  }
  set inst [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getInst]
  lassign [$inst getLocation] x y
  set base "dpr_eco_[string map {. _} $sync]_delay"
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $loads \
      -location [list [dpr::um $x] [dpr::um $y]] -buffer_name ${base}_$i -net_name ${base}_net_$i
    # insert_buffer numbers the new net, so the next buffer goes on the net
    # that the loads are on now.
    set net_name [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getName]
  }
  puts "dpr: $count x $buffer_cell ahead of [join $loads {, }]"
}

# The buffer that drives the asynchronous pins of the reset synchronizer SYNC
# from its port goes to RVT, which delays the release at the synchronizer by a
# few ps at every corner without a placement change.
proc dpr::slow_reset_input { sync } {
  set drivers [dict create]
  foreach pin [get_pins ${sync}.*/*] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    if { [get_property $pin lib_pin_name] ni {SETN RESETN} } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { [dpr::is_repeater [$inst getMaster]] } {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  dict for { name inst } $drivers {
    set twin [dpr::vt_twin [[$inst getMaster] getName] R]
    if { $twin ne "" } {
      puts "dpr: $name ([[$inst getMaster] getName]) ahead of $sync to [$twin getName]"
      $inst swapMaster $twin
    }
  }
}

# -----------------------------------------------------------------------------
# Hold cells where the extraction shows the need
# -----------------------------------------------------------------------------

# Endpoints under MARGIN ps of hold slack at the fast corner, judged on the
# parasitics loaded (the routed extraction), as pin names, split into those
# with at least SETUP_GUARD ps of setup slack at the slow corner and those
# without. In run 018 the closure ECO left u_slot_xbar.data_select[665]/D at
# +0.35 ps of hold at FF behind an RVT inverter that no swap could slow; the
# kit update's extraction then read -0.28 ps, and the kit-update ECO's
# repair_timing on placement estimates put 23 hold buffers elsewhere and
# none there.
proc dpr::hold_ends { margin setup_guard } {
  set ends {}
  set guarded {}
  set short {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  foreach end $ends {
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $end]] 0]
    if { $setup ne "" && [get_property $setup slack] < $setup_guard } {
      lappend short $end
    } else {
      lappend guarded $end
    }
  }
  return [list $guarded $short]
}

# One HB1xp67 ahead of each pin of ENDS, put in by odb as in global routing's
# delay-cell passes (flow/global_route.tcl): the pin moves to a new net that
# the cell drives from the old one, and legalization places the cell from
# the pin's location. Cells and nets are named PREFIX_N.
proc dpr::insert_hold_cells { ends prefix } {
  set block [ord::get_db_block]
  set hold_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  if { $hold_cell eq "NULL" } {
    error "dpr: no HB1xp67_ASAP7_75t_R master"
  }
  set count 0
  foreach end $ends {
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    set old_net [$iterm getNet]
    set name "${prefix}_$count"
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
    puts "dpr: hold cell $name ahead of $end"
    incr count
  }
  return $count
}

# -----------------------------------------------------------------------------
# Pins without access point
# -----------------------------------------------------------------------------

# An ECO's detailed route can stop with DRT-1231 on the pin of a cell that no
# edit touched (run 009's ECO stopped three times so on a stack buffer flop's
# SE pin). Run 018's stops were traced to kept wires cut at a routing-cell
# edge on the pin (dpr::unroute_boundary_ends, which now runs before every
# try); this proc stays as the retry for a stop of another kind. Removes the
# wires of the pin's own net and of every
# signal net whose global-route guides on M1 to M3 come within REACH microns
# of the pin, so that the router takes them all again from their guides.
# Clock nets keep their wires.
proc dpr::unroute_near_pin { pin_name reach } {
  set block [ord::get_db_block]
  set slash [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    error "dpr: no instance for the pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "dpr: no pin $pin_name"
  }
  set box [$iterm getBBox]
  set r [dpr::dbu $reach]
  set xl [expr { [$box xMin] - $r }]
  set yl [expr { [$box yMin] - $r }]
  set xh [expr { [$box xMax] + $r }]
  set yh [expr { [$box yMax] + $r }]
  set nets [dict create]
  set own [$iterm getNet]
  if { $own ne "NULL" } {
    dict set nets [$own getName] $own
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
      continue
    }
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getName] ni {M1 M2 M3} } {
        continue
      }
      set g [$guide getBox]
      if { [$g xMax] >= $xl && [$g xMin] <= $xh && [$g yMax] >= $yl && [$g yMin] <= $yh } {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  set unrouted 0
  dict for { name net } $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "dpr: $unrouted nets unrouted around $pin_name"
  return $unrouted
}

# Removes the wires of every signal net: the router then routes them again
# from the global-route guides that the ECO left. Clock nets keep their wires
# (the tree's timing was closed on them), with their non-default rule lifted
# for the route as every kept net's (flow/eco_route.tcl).
proc dpr::unroute_all { } {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "dpr: $unrouted signal nets unrouted, guides kept; clock nets keep their wires"
  return $unrouted
}

# Kept wires that end on a pin at a routing-cell boundary. The router's
# workers cover blocks of seven global-routing cells, and each pass shifts
# the blocks; a wire that a pass leaves across a block edge is stored cut at
# that edge. Where such a cut lies on a pin shape of the net, a later route
# that keeps the wire (incremental mode) hands the pin to the worker on each
# side of the edge, and a worker whose box holds none of the pin's access
# points stops with DRT-1231 ("does not have access point").
# Run 018's two stops were of this kind: u_slot_xbar.data_select[245]/SE
# (SDFHx1, M2 pin shape 62.851 to 63.869 um, its net's wire cut at x =
# 63.840 um, a block edge of the first pass, the access points all west of
# it) and u_slot_xbar.data_lookup[446]/SI (M2 pin to 80.942 um, wire cut at
# 80.940 um, a block edge of the third pass, where the route stopped). Removes
# the wires of every signal net with such an end, so that the router takes
# those nets again from their guides; clock nets keep their wires. Returns the
# count of nets unrouted, and lists each net with its pin and point.
proc dpr::unroute_boundary_ends { } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set edge_x [dict create]
  set edge_y [dict create]
  foreach x [$grid getGridX] {
    dict set edge_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set edge_y $y 1
  }
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    # Points of the net's paths that lie on a cell edge, with their layer
    set ends {}
    $decoder begin $wire
    set layer ""
    set op [$decoder next]
    while { $op != $odb::dbWireDecoder_END_DECODE } {
      if { $op in $path_ops } {
        set layer [[$decoder getLayer] getName]
      } elseif { $op in $point_ops } {
        lassign [$decoder getPoint] x y
        if { [dict exists $edge_x $x] || [dict exists $edge_y $y] } {
          lappend ends [list $layer $x $y]
        }
      }
      set op [$decoder next]
    }
    if { $ends eq {} } {
      continue
    }
    set hit ""
    foreach iterm [$net getITerms] {
      foreach pair [$iterm getGeometries] {
        lassign $pair shape_layer rect
        if { [$shape_layer getType] ne "ROUTING" } {
          continue
        }
        set xl [$rect xMin]
        set yl [$rect yMin]
        set xh [$rect xMax]
        set yh [$rect yMax]
        foreach end $ends {
          lassign $end layer x y
          # The point lies on the pin shape and on an edge, so that the
          # workers on both sides of the edge hold it
          if { $layer eq [$shape_layer getName] && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh } {
            set hit [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
              $layer [dpr::um $x] [dpr::um $y]]
            break
          }
        }
        if { $hit ne "" } {
          break
        }
      }
      if { $hit ne "" } {
        break
      }
    }
    if { $hit ne "" } {
      lappend found [list $net $hit]
    }
  }
  foreach entry $found {
    lassign $entry net hit
    puts "dpr: wire end on a pin at a cell edge: [join $hit { }]"
    odb::dbWire_destroy [$net getWire]
  }
  puts "dpr: [llength $found] signal nets with a wire end on a pin at a routing-cell edge unrouted, guides kept"
  return [llength $found]
}
