# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chain stitching by location with lockup latches
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] lib dpr.tcl]

namespace eval dpr {
  variable scan_chains         24
  variable scan_balance        0.10
  variable scan_main_clock     core_clk
  variable scan_lockup_master  DLLx1_ASAP7_75t_L
  variable scan_buffer_master  BUFx2_ASAP7_75t_L
  variable gate_of             {}
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# Clock port behind a clock pin's net, walking up through clock gates and
# buffers. An inverter on the way would make a falling-edge flop, which the
# chains do not handle, so it stops the stitch.
proc dpr::scan_clock_port { net } {
  variable clock_port_cache
  set start [$net getName]
  if { [info exists clock_port_cache($start)] } {
    return $clock_port_cache($start)
  }
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      set clock_port_cache($start) [$bterm getName]
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "dpr: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      error "dpr: clock of net $start passes through [$inst getName] ($master_name)"
    }
  }
  error "dpr: clock net $start does not reach a port"
}

# -----------------------------------------------------------------------------
# Placement helpers
# -----------------------------------------------------------------------------

proc dpr::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc dpr::pin_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Places a new cell at a point inside the core. Detailed placement legalizes
# it later.
proc dpr::place_at { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y)) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# A unit is {x y domain flop ?flop?}: a lone flop, or a synchronizer's first
# stage followed by its second stage
proc dpr::unit_size { unit } {
  return [expr { [llength $unit] - 3 }]
}

proc dpr::units_size { units } {
  set size 0
  foreach unit $units {
    incr size [dpr::unit_size $unit]
  }
  return $size
}

proc dpr::units_box { units } {
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# -----------------------------------------------------------------------------
# Chain planning
# -----------------------------------------------------------------------------

# Recursive bisection across the longer side of the bounding box, so that each
# chain gets one compact region holding its share of flops
proc dpr::split_units { units sizes } {
  if { [llength $sizes] == 1 } {
    return [list $units]
  }
  set half [expr { [llength $sizes] / 2 }]
  set low_sizes [lrange $sizes 0 [expr { $half - 1 }]]
  set high_sizes [lrange $sizes $half end]
  set target [tcl::mathop::+ {*}$low_sizes]

  lassign [dpr::units_box $units] xl yl xh yh
  set axis [expr { ($xh - $xl) >= ($yh - $yl) ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $units]

  set count 0
  set cut 0
  foreach unit $sorted {
    set size [dpr::unit_size $unit]
    if { $count + $size > $target && $target - $count < $count + $size - $target } {
      break
    }
    incr count $size
    incr cut
    if { $count >= $target } {
      break
    }
  }
  return [concat \
    [dpr::split_units [lrange $sorted 0 [expr { $cut - 1 }]] $low_sizes] \
    [dpr::split_units [lrange $sorted $cut end] $high_sizes]]
}

# Greedy nearest-neighbour walk from the region's south corner on the side of
# the scan pins. It gave shorter chains than serpentines on this placement,
# where flops crowd around the macros.
proc dpr::nearest_order { units from_east } {
  if { [llength $units] < 2 } {
    return $units
  }
  lassign [dpr::units_box $units] xl yl xh yh
  return [dpr::walk_from $units [expr { $from_east ? $xh : $xl }] $yl]
}

proc dpr::walk_from { units x y } {
  set left $units
  set ordered {}
  while { [llength $left] } {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $left {
      set distance [expr { abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best]
    lappend ordered $unit
    lassign $unit x y
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Flops behind one clock gate share a branch of the tree. The walk finishes
# each gate's flops before it moves on, because a hop between two branches
# adds their skew and derates to the hold check of the shift path (2,030 hops
# missed hold at FF on the trial tree, most of them between gates).
proc dpr::gate_order { units from_east } {
  variable gate_of
  if { [llength $units] < 2 } {
    return $units
  }
  set groups {}
  foreach unit $units {
    dict lappend groups [dict get $gate_of [lindex $unit 3]] $unit
  }
  lassign [dpr::units_box $units] xl yl xh yh
  set x [expr { $from_east ? $xh : $xl }]
  set y $yl
  set ordered {}
  while { [dict size $groups] } {
    set best ""
    set best_distance -1
    dict for { gate members } $groups {
      foreach unit $members {
        set distance [expr { abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $gate
          set best_distance $distance
        }
      }
    }
    set walk [dpr::walk_from [dict get $groups $best] $x $y]
    lappend ordered {*}$walk
    lassign [lindex $walk end] x y
    dict unset groups $best
  }
  return $ordered
}

# A chain that holds flops of several clocks visits each clock's flops in a
# walk of their own, main clock first, so that it changes clock as few times as
# possible
proc dpr::order_region { units main_domain from_east } {
  set main [lsearch -all -inline -exact -index 2 $units $main_domain]
  set others [lsearch -all -inline -exact -not -index 2 $units $main_domain]
  set ordered [dpr::gate_order $main $from_east]
  foreach domain [lsort -unique [lmap unit $others { lindex $unit 2 }]] {
    lappend ordered {*}[dpr::gate_order [lsearch -all -inline -exact -index 2 $others $domain] $from_east]
  }
  return $ordered
}

# Index of the free unit nearest to a point
proc dpr::nearest_unit { units x y free } {
  set best -1
  set best_distance 0
  set index 0
  foreach unit $units {
    if { [lindex $free $index] } {
      set distance [expr { abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if { $best < 0 } {
    error "dpr: no flop left near the scan pins"
  }
  return $best
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc dpr::stitch_scan_chains { { report_file "" } } {
  variable scan_chains
  variable scan_balance
  variable scan_main_clock
  variable scan_lockup_master
  variable scan_buffer_master
  variable clock_port_cache
  array unset clock_port_cache

  set block [ord::get_db_block]
  set db [ord::get_db]
  set lockup_master [$db findMaster $scan_lockup_master]
  set buffer_master [$db findMaster $scan_buffer_master]
  if { $lockup_master eq "NULL" || $buffer_master eq "NULL" } {
    error "dpr: lockup latch or buffer master is missing"
  }

  # Scan flops and their clocks
  set flops {}
  set other_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" } {
      if { [[$inst findITerm SI] getNet] ne "NULL" } {
        error "dpr: [$inst getName] already has a scan input, so the chains are stitched"
      }
      lappend flops $inst
    } elseif { [regexp {^(DFF|DHL|DLL)} [$master getName]] } {
      lappend other_flops $inst
    }
  }
  foreach inst $other_flops {
    if { ![regexp {^u_(core|cfg)_reset_sync\.} [$inst getName]] } {
      error "dpr: [$inst getName] ([[$inst getMaster] getName]) is sequential but no scan flop"
    }
  }
  set flop_count [llength $flops]
  if { $flop_count < 2 * $scan_chains } {
    error "dpr: only $flop_count scan flops for $scan_chains chains"
  }

  set dpr::gate_of {}
  set domain_of {}
  set clock_net_of {}
  set by_name {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net eq "NULL" } {
      error "dpr: [$inst getName] has no clock"
    }
    dict set domain_of $inst [dpr::scan_clock_port $clock_net]
    dict set clock_net_of $inst $clock_net
    dict set dpr::gate_of $inst [$clock_net getName]
    dict set by_name [$inst getName] $inst
  }

  # Synchronizer stages stay together, first stage then second, so that a
  # first stage never ends a chain and feeds no other flop in shift
  set second_stage_of {}
  dict for { name inst } $by_name {
    if { ![regexp {^(.*)\.first_stage(\$.*)?$} $name -> prefix] } {
      continue
    }
    set matches {}
    foreach candidate [dict keys $by_name] {
      if { [string first "$prefix.q" $candidate] == 0 && \
           [regexp {^(\$.*)?$} [string range $candidate [string length "$prefix.q"] end]] } {
        lappend matches $candidate
      }
    }
    if { [llength $matches] != 1 } {
      error "dpr: synchronizer $prefix has [llength $matches] second stages"
    }
    set second [dict get $by_name [lindex $matches 0]]
    if { [dict get $domain_of $second] ne [dict get $domain_of $inst] } {
      error "dpr: synchronizer $prefix has its stages on two clocks"
    }
    dict set second_stage_of $inst $second
  }
  set seconds [dict values $second_stage_of]

  set units {}
  foreach inst $flops {
    if { $inst in $seconds } {
      continue
    }
    lassign [dpr::center $inst] x y
    set unit [list $x $y [dict get $domain_of $inst] $inst]
    if { [dict exists $second_stage_of $inst] } {
      lappend unit [dict get $second_stage_of $inst]
    }
    lappend units $unit
  }

  # Chain lengths differ by one flop at most
  set sizes {}
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    lappend sizes [expr { $flop_count / $scan_chains + ($chain < $flop_count % $scan_chains) }]
  }

  # ---------------------------------------------------------------------------
  # Heads and tails
  # ---------------------------------------------------------------------------

  # Each chain starts and ends on a core_clk flop next to its own pins. The
  # long hops to the chain's region then lie between scan flops, timed at the
  # shift period, and not on a port path timed at the functional one.
  set free [lmap unit $units { expr { [dpr::unit_size $unit] == 1 && [lindex $unit 2] eq $scan_main_clock } }]
  set ends {}
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    foreach port [list scan_in scan_out] {
      set bterm [$block findBTerm "$port\[$chain\]"]
      if { $bterm eq "NULL" } {
        error "dpr: port $port\[$chain\] is missing"
      }
      lassign [dpr::pin_center $bterm] x y
      set index [dpr::nearest_unit $units $x $y $free]
      lset free $index 0
      dict set ends $port $chain [lindex $units $index]
    }
  }
  set reserved [concat [dict values [dict get $ends scan_in]] [dict values [dict get $ends scan_out]]]
  set remaining {}
  foreach unit $units {
    if { $unit ni $reserved } {
      lappend remaining $unit
    }
  }
  set units $remaining
  set bodies [lmap size $sizes { expr { $size - 2 } }]

  # ---------------------------------------------------------------------------
  # Regions
  # ---------------------------------------------------------------------------

  # The cfg_clk flops fill as few chains as they need, topped up with the
  # core_clk flops nearest to them
  set foreign [lsearch -all -inline -exact -not -index 2 $units $scan_main_clock]
  set main [lsearch -all -inline -exact -index 2 $units $scan_main_clock]
  set foreign_size [dpr::units_size $foreign]
  set foreign_chains 0
  set capacity 0
  while { $capacity < $foreign_size } {
    incr capacity [lindex $bodies $foreign_chains]
    incr foreign_chains
  }

  set regions {}
  if { $foreign_chains } {
    lassign [dpr::units_box $foreign] fxl fyl fxh fyh
    set keyed {}
    foreach unit $main {
      lassign $unit x y
      set distance [expr { max(0, $fxl - $x, $x - $fxh) + max(0, $fyl - $y, $y - $fyh) }]
      lappend keyed [list $distance $unit]
    }
    set group $foreign
    set rest {}
    set count $foreign_size
    foreach pair [lsort -integer -index 0 $keyed] {
      set unit [lindex $pair 1]
      if { $count < $capacity } {
        lappend group $unit
        incr count [dpr::unit_size $unit]
      } else {
        lappend rest $unit
      }
    }
    set regions [dpr::split_units $group [lrange $bodies 0 [expr { $foreign_chains - 1 }]]]
    set main $rest
  }
  lappend regions {*}[dpr::split_units $main [lrange $bodies $foreign_chains end]]

  # ---------------------------------------------------------------------------
  # Order
  # ---------------------------------------------------------------------------

  # Steps of each chain: {flop INST}, and {lockup FROM TO} wherever the clock
  # port changes between neighbours
  set sequences {}
  set core_box [dpr::core_box]
  set core_middle [expr { ([lindex $core_box 0] + [lindex $core_box 2]) / 2 * [$block getDbUnitsPerMicron] }]
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    lassign [dpr::pin_center [$block findBTerm "scan_in\[$chain\]"]] pin_x
    set region [lindex $regions $chain]
    set ordered [dpr::order_region $region $scan_main_clock [expr { $pin_x > $core_middle }]]
    set ordered [concat [list [dict get $ends scan_in $chain]] $ordered [list [dict get $ends scan_out $chain]]]

    set sequence {}
    set previous ""
    foreach unit $ordered {
      foreach inst [lrange $unit 3 end] {
        if { $previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst] } {
          lappend sequence [list lockup $previous $inst]
        }
        lappend sequence [list flop $inst]
        set previous $inst
      }
    }
    lappend sequences $sequence
  }

  # ---------------------------------------------------------------------------
  # Rules
  # ---------------------------------------------------------------------------

  set problems {}
  set lengths {}
  set chained 0
  set foreign_holders 0
  foreach sequence $sequences {
    set flops_in_chain {}
    foreach step $sequence {
      if { [lindex $step 0] eq "flop" } {
        lappend flops_in_chain [lindex $step 1]
      }
    }
    lappend lengths [llength $flops_in_chain]
    incr chained [llength $flops_in_chain]
    if { [lsearch -exact -not [lmap inst $flops_in_chain { dict get $domain_of $inst }] $scan_main_clock] >= 0 } {
      incr foreign_holders
    }
    set last [lindex $flops_in_chain end]
    if { [dict exists $second_stage_of $last] } {
      lappend problems "a chain ends on synchronizer first stage [$last getName]"
    }
    foreach first [dict keys $second_stage_of] {
      set index [lsearch -exact $flops_in_chain $first]
      if { $index >= 0 && [lindex $flops_in_chain $index+1] ne [dict get $second_stage_of $first] } {
        lappend problems "[$first getName] is not followed by its second stage"
      }
    }
    foreach edge [list [lindex $flops_in_chain 0] $last] {
      if { [dict get $domain_of $edge] ne $scan_main_clock } {
        lappend problems "a chain starts or ends on [$edge getName], which is not on $scan_main_clock"
      }
    }
  }
  if { $chained != $flop_count } {
    lappend problems "$chained of $flop_count scan flops are on a chain"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $longest > (1.0 + $scan_balance) * $shortest } {
    lappend problems "chains from $shortest to $longest flops are not balanced within [expr { round(100 * $scan_balance) }] %"
  }
  if { $foreign_holders > $foreign_chains } {
    lappend problems "flops off $scan_main_clock lie on $foreign_holders chains, where $foreign_chains would do"
  }
  if { [llength $problems] } {
    puts [join $problems "\n"]
    error "dpr: scan plan breaks [llength $problems] rule(s)"
  }

  # ---------------------------------------------------------------------------
  # Connections
  # ---------------------------------------------------------------------------

  set lockups 0
  set summary {}
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    set sequence [lindex $sequences $chain]

    # input buffer at the pin
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_bterm getNet]
    if { $in_net eq "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_bterm connect $in_net
    }
    if { [llength [$in_net getITerms]] } {
      error "dpr: scan_in\[$chain\] already has a load"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    dpr::place_at $buffer {*}[dpr::pin_center $in_bterm]

    set changes {}
    set number 0
    set gate_changes 0
    set hop_length 0
    set previous ""
    foreach step $sequence {
      if { [lindex $step 0] eq "flop" } {
        set inst [lindex $step 1]
        if { $previous ne "" } {
          if { [dict get $dpr::gate_of $previous] ne [dict get $dpr::gate_of $inst] } {
            incr gate_changes
          }
          lassign [dpr::center $previous] from_x from_y
          lassign [dpr::center $inst] to_x to_y
          incr hop_length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
        }
        set previous $inst
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if { $net eq "NULL" } {
          set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
          [$inst findITerm QN] connect $net
        }
        continue
      }

      # Lockup latch, open while the launching clock is low, so the capturing
      # flop of the other clock sees the new bit half a period after the edge
      lassign $step kind from to
      set name "scan_lockup_${chain}_$number"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [dict get $clock_net_of $from]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lassign [dpr::center $from] from_x from_y
      lassign [dpr::center $to] to_x to_y
      dpr::place_at $latch [expr { ($from_x + $to_x) / 2 }] [expr { ($from_y + $to_y) / 2 }]
      lappend changes "[dict get $domain_of $from]>[dict get $domain_of $to]"
      incr number
      incr lockups
    }

    # The RTL ties scan_out low. An output buffer takes the tie cell's place.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    if { $out_net eq "NULL" } {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $out_bterm connect $out_net
    }
    set driver [$out_net getFirstOutput]
    set place [dpr::pin_center $out_bterm]
    if { $driver ne "NULL" } {
      set tie [$driver getInst]
      if { ![string match TIE* [[$tie getMaster] getName]] || [llength [$out_net getITerms]] != 1 } {
        error "dpr: scan_out\[$chain\] is driven by [$tie getName], not by a lone tie cell"
      }
      set place [dpr::center $tie]
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    dpr::place_at $buffer {*}$place

    lappend summary [list $chain [lindex $lengths $chain] [llength $changes] $gate_changes \
      [expr { round([dpr::um $hop_length]) }] [expr { [llength $changes] ? [join $changes " "] : "-" }]]
  }

  # ---------------------------------------------------------------------------
  # Trace
  # ---------------------------------------------------------------------------

  # Walk every chain again from its pin through the database, to be sure that
  # what was connected is what was planned
  set traced_total 0
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set traced 0
    set ended 0
    for { set step 0 } { $step < 4 * $flop_count } { incr step } {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" } {
          lappend next [$inst findITerm QN]
          incr traced
        } elseif { [regexp {^scan_(in_buffer|out_buffer|lockup)_} [$inst getName]] && $pin in {A D} } {
          lappend next [$inst findITerm [expr { $pin eq "A" ? "Y" : "Q" }]]
        }
      }
      if { [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]" } {
        set ended 1
        break
      }
      if { [llength $next] != 1 } {
        error "dpr: chain $chain forks or stops at net [$net getName]"
      }
      set net [[lindex $next 0] getNet]
    }
    if { !$ended || $traced != [lindex $lengths $chain] } {
      error "dpr: chain $chain traces to $traced flops, planned [lindex $lengths $chain]"
    }
    incr traced_total $traced
  }

  # ---------------------------------------------------------------------------
  # Summary
  # ---------------------------------------------------------------------------

  set lines [list \
    [format "%-24s %d" "scan_flops" $flop_count] \
    [format "%-24s %d" "chains" $scan_chains] \
    [format "%-24s %d" "shortest" $shortest] \
    [format "%-24s %d" "longest" $longest] \
    [format "%-24s %.2f" "imbalance_pct" [expr { 100.0 * ($longest - $shortest) / $shortest }]] \
    [format "%-24s %d" "lockup_latches" $lockups] \
    [format "%-24s %d" "chains_with_cfg_clk" $foreign_holders] \
    [format "%-24s %d" "synchronizer_pairs" [dict size $second_stage_of]] \
    [format "%-24s %d" "traced_flops" $traced_total] \
    "" [format "%5s %6s %7s %6s %8s  %s" chain flops changes gates length clocks]]
  foreach row $summary {
    lappend lines [format "%5d %6d %7d %6d %8d  %s" {*}$row]
  }
  if { $report_file ne "" } {
    set handle [open $report_file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  puts [join $lines "\n"]
  return $lockups
}

# -----------------------------------------------------------------------------
# Hook after global placement
# -----------------------------------------------------------------------------

dpr::stitch_scan_chains [file join $::env(REPORTS_DIR) scan_chains.txt]
dpr::check_constrained
