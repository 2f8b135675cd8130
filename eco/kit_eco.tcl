# -----------------------------------------------------------------------------
# kit_eco.tcl
# ECO of the frozen database on the updated kit
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]

namespace eval kit_eco {
  variable dir [file dirname [file normalize [info script]]]
}

# extract (the update's extraction and the reports before the ECO) or edit
set phase [expr { [info exists ::env(DPR_KIT_ECO_PHASE)] ? $::env(DPR_KIT_ECO_PHASE) : "edit" }]
if { $phase ni {extract edit} } {
  error "kit_eco: DPR_KIT_ECO_PHASE is $phase, not extract or edit"
}

proc kit_eco::step { text } {
  puts "kit_eco: [clock format [clock seconds] -format %T] $text"
}

proc kit_eco::read_lines { path } {
  if { ![file readable $path] } {
    error "kit_eco: $path is missing; run make kit-update"
  }
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if { [string trim $line] ne "" && ![string match "#*" $line] } {
      lappend lines $line
    }
  }
  close $handle
  if { [llength $lines] == 0 } {
    error "kit_eco: $path is empty"
  }
  return $lines
}

# -----------------------------------------------------------------------------
# Frozen database and the update
# -----------------------------------------------------------------------------

set update_dir $::env(DPR_KIT_UPDATE_DIR)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join $update_dir layer_rc.tcl]

set banned [kit_eco::read_lines [file join $update_dir dont_use.txt]]
set banned_set [dict create]
foreach name $banned {
  dict set banned_set $name 1
}
set loaded [get_lib_cells -quiet $banned]
set loaded_names [lsort -unique [lmap cell $loaded { get_name $cell }]]
puts "kit_eco: [llength $banned] banned cells, [llength $loaded_names] of them in the loaded libraries"
set_dont_use $loaded
set_dont_use $::env(DONT_USE_CELLS)

# The procedures of eco_lib.tcl read the list from the environment
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) $banned]

# -----------------------------------------------------------------------------
# Timing summary
# -----------------------------------------------------------------------------

# WNS, TNS and failing endpoints for setup and hold at both corners, with the
# twenty worst endpoints of each
proc kit_eco::timing_summary { path label } {
  set lines [list "$label"]
  set worst_lines {}
  foreach corner { slow fast } {
    foreach side { max min } {
      set ends [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set tns 0.0
      set worst 0.0
      foreach path_end $ends {
        set slack [get_property $path_end slack]
        set tns [expr { $tns + $slack }]
        set worst [expr { min($worst, $slack) }]
      }
      lappend lines [format "%-5s %-5s wns_ps %8.1f  tns_ps %10.1f  failing_endpoints %d" \
        $corner [expr { $side eq "max" ? "setup" : "hold" }] $worst $tns [llength $ends]]
      foreach path_end [lrange [lsort -command dpr::by_slack $ends] 0 19] {
        lappend worst_lines [format "%-5s %-5s %9.1f  %-60s %s" $corner $side \
          [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  set handle [open $path w]
  puts $handle [join [concat $lines [list ""] $worst_lines] "\n"]
  close $handle
  puts [join $lines "\n"]
}

# -----------------------------------------------------------------------------
# Extraction with the update's rules
# -----------------------------------------------------------------------------

# The extraction runs in a session of its own, which writes the SPEF and the
# capacitance and timing reports but not the database (kit_extract.tcl says
# why); this session reads that SPEF for both corners.
set update_spef [file join $results 8_kit_update.spef]
if { $phase eq "extract" } {
  source [file join $kit_eco::dir kit_extract.tcl]
  exit 0
}
if { ![file readable $update_spef] } {
  error "kit_eco: $update_spef is missing; the extraction session (DPR_KIT_ECO_PHASE=extract) runs first"
}
read_spef -corner slow $update_spef
read_spef -corner fast $update_spef

# -----------------------------------------------------------------------------
# Banned instances
# -----------------------------------------------------------------------------

# True if MASTER_NAME is on neither the banned list nor the flow's don't-use
# patterns. The platform's SDF* and ICG* patterns only keep synthesis off
# those cells, so they do not bar another threshold of a placed one.
proc kit_eco::allowed { master_name } {
  global banned_set
  if { [dict exists $banned_set $master_name] } {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { $pattern in {SDF* ICG*} && [regexp {^(SDF|ICG)} $master_name] } {
      continue
    }
    if { [string match $pattern $master_name] } {
      return 0
    }
  }
  return [expr { [[ord::get_db] findMaster $master_name] ne "NULL" }]
}

# Threshold twins in the plan's order for sequential cells: LVT, then RVT
proc kit_eco::sequential_twin { master_name } {
  foreach flavour { L R } {
    regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name "_ASAP7_75t_$flavour" twin
    if { $twin ne $master_name && [kit_eco::allowed $twin] } {
      return $twin
    }
  }
  return ""
}

set replacement_rows [dict create]
foreach line [kit_eco::read_lines [file join $update_dir replacements.tsv]] {
  set fields [split $line "\t"]
  if { [llength $fields] != 9 } {
    error "kit_eco: unparsed replacement row: $line"
  }
  dict lappend replacement_rows [lindex $fields 0] [lrange $fields 1 end]
}

proc kit_eco::connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "kit_eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# Replaces INST by the first allowed gate and finishing cell of ROWS, both
# placed at its location for legalization to spread
proc kit_eco::split_compound { block inst rows } {
  foreach row $rows {
    lassign $row gate gate_output gate_pins finisher gate_pin side_input side_pin finisher_output
    if { [kit_eco::allowed $gate] && [kit_eco::allowed $finisher] } {
      break
    }
    set gate ""
  }
  if { $gate eq "" } {
    error "kit_eco: no allowed replacement for [$inst getName] ([[$inst getMaster] getName])"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set base "kit_eco_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
  set middle [odb::dbNet_create $block ${base}_net]
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $gate] ${base}_gate]
  set second [odb::dbInst_create $block [[ord::get_db] findMaster $finisher] ${base}_finish]
  foreach pair [split $gate_pins ","] {
    lassign [split $pair ":"] pin source
    kit_eco::connect $first $pin [dict get $nets $source]
  }
  kit_eco::connect $first $gate_output $middle
  kit_eco::connect $second $gate_pin $middle
  if { $side_input ne "-" } {
    kit_eco::connect $second $side_pin [dict get $nets $side_input]
  }
  set output_net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output_net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  kit_eco::connect $second $finisher_output $output_net
  foreach cell [list $first $second] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [list $gate $finisher]
}

set record [dpr::placement_record]
set frozen_names [dict create]
foreach inst [$block getInsts] {
  dict set frozen_names [$inst getName] 1
}

set route [expr { [info exists ::env(DPR_KIT_ECO_ROUTE)] && $::env(DPR_KIT_ECO_ROUTE) }]

# -----------------------------------------------------------------------------
# Threshold swaps, before the incremental global route
# -----------------------------------------------------------------------------

# A threshold twin has the same footprint and pins, so a swap keeps every
# wire. Swaps made inside the incremental global route mark the cell's nets
# for rerouting: in run 011, 313 of the 330 nets that the ECO left without
# wires were nets of its 137 swapped cells, and the detailed router then
# stopped far from converging. The banned sequential cells and the setup
# swaps are therefore made first.
kit_eco::step "banned sequential cells"
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $banned_set $master_name] || ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name] } {
    continue
  }
  set twin [kit_eco::sequential_twin $master_name]
  if { $twin eq "" } {
    error "kit_eco: no allowed threshold twin for [$inst getName] ($master_name)"
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr swapped
}
puts "kit_eco: $swapped banned sequential cells swapped to another threshold"

# Setup is taken back on the update's extraction by threshold swaps, which
# change no footprint, then by sizing. The SLVT share has 30 points of room
# under its 35% limit. Buffering waits for the estimates below.
kit_eco::step "setup by threshold swap"
dpr::swap_to_slvt 5.0 12 5.0

# A slew miss on the update's extraction first takes its net's driver to
# SLVT, as in the closure ECO (flow/eco.tcl). Where the driver is SLVT
# already, as net13352's is after run 014's closure ECO (340.8 ps on the
# update's extraction), the miss goes on to the edits below.
kit_eco::step "slew by threshold swap"
dpr::swap_slew_drivers 3

# -----------------------------------------------------------------------------
# Swaps alone
# -----------------------------------------------------------------------------

# The swaps keep every footprint and wire, so the update's extraction read
# above still gives each net's parasitics; only pin capacitances change, and
# the timing engine takes those from Liberty. Where that timing shows no
# setup, hold, slew or capacitance miss and no banned compound gate stands,
# the ECO ends here with the frozen routing kept, as the closure ECO does
# without placement edits (flow/eco.tcl), and writes 6_1_fill.odb for the
# final report and the GDS. Otherwise it goes on to the edits below, which
# need incremental routing.
proc kit_eco::failing_endpoints { side corner } {
  return [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

# The load pins of each signal net that has a pin over its slew limit on the
# update's extraction: those pins, and every other load pin of the net that
# lies at least as far from the driver (Manhattan, cell origins) as the
# nearest of them. Returns net name -> list of {instance pin}. Placement
# estimates can misjudge such a net: in run 015, net13352 read 139 ps on
# estimates and 345 ps at sign-off, and repair_design, which works on the
# estimates, left it as it was.
proc kit_eco::slew_split_plan { } {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set over [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    dict lappend over [$net getName] $iterm
  }
  set plan [dict create]
  dict for { net_name iterms } $over {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      puts "kit_eco: slew on $net_name, driven by a port, no split"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set nearest 1e12
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set nearest [expr { min($nearest, abs($x - $dx) + abs($y - $dy)) }]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $dx) + abs($y - $dy) >= $nearest } {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    puts "kit_eco: slew on $net_name, [llength $iterms] pins over, [llength $loads] of [expr { [llength [$net getITerms]] - 1 }] loads to split off"
    dict set plan $net_name $loads
  }
  return $plan
}

# A buffer of BUFFER_CELL at the centre of each plan entry's load pins takes
# them off the net. Returns the count of buffers.
proc kit_eco::split_slew_nets { plan buffer_cell } {
  set block [ord::get_db_block]
  set count 0
  dict for { net_name loads } $plan {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load inst_name pin_name
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        error "kit_eco: the load $inst_name of $net_name is gone"
      }
      lassign [$inst getLocation] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      lappend pins [get_pins "$inst_name/$pin_name"]
    }
    set n [llength $loads]
    set location [list [dpr::um [expr { round($sx / $n) }]] [dpr::um [expr { round($sy / $n) }]]]
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $buffer_cell \
      -location $location -buffer_name kit_eco_slew_split$count -net_name kit_eco_slew_split_net$count
    puts "kit_eco: kit_eco_slew_split$count ($buffer_cell) at $location drives $n loads of $net_name"
    incr count
  }
  return $count
}

kit_eco::step "timing after the swaps"
kit_eco::timing_summary [file join $reports 8_kit_eco_swapped.txt] \
  "After the threshold swaps, update's extraction ($update_spef)"
set misses [dict create]
dict set misses setup [kit_eco::failing_endpoints max slow]
dict set misses hold [expr { [kit_eco::failing_endpoints min slow] + [kit_eco::failing_endpoints min fast] }]
# Endpoints under 1 ps of hold at FF on the update's extraction get a hold
# cell each below, where they keep 100 ps of setup at SS
lassign [dpr::hold_ends 1.0 100.0] hold_ends hold_short
dict set misses hold_margin [llength $hold_ends]
if { [llength $hold_short] } {
  puts "kit_eco: [llength $hold_short] endpoints under 1 ps of hold have under 100 ps of setup, no hold cell: $hold_short"
}
dict set misses slew [sta::max_slew_violation_count]
set slew_plan [kit_eco::slew_split_plan]
dict set misses capacitance [sta::max_capacitance_violation_count]
set compound 0
foreach inst [$block getInsts] {
  if { [dict exists $banned_set [[$inst getMaster] getName]] } {
    incr compound
  }
}
dict set misses banned $compound
report_check_types -max_slew -max_capacitance
puts "kit_eco: after the swaps, $misses"
set handle [open [file join $reports 8_kit_eco_swapped.txt] a]
puts $handle "\nMisses after the swaps (endpoints, pins, banned instances): $misses"
close $handle

if { [tcl::mathop::+ {*}[dict values $misses]] == 0 } {
  puts "kit_eco: the swaps close the update on the extraction; no placement edit, routing kept"
  global_connect
  orfs_write_db [file join $results 6_1_fill.odb]
  orfs_write_sdc [file join $results 6_1_fill.sdc]
  exit 0
}

# The incremental global route starts in a trial without routing too, since
# the sizing step estimates on the router's grid (it crashed in
# getPinGridPositions without it). It reads the stored guides and routes
# nothing.
remove_fillers
global_route -start_incremental

kit_eco::step "banned compound gates"
set split 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $banned_set $master_name] } {
    continue
  }
  if { [dict exists $replacement_rows $master_name] } {
    kit_eco::split_compound $block $inst [dict get $replacement_rows $master_name]
    incr split
  } else {
    error "kit_eco: no rule for the banned cell $master_name of [$inst getName]"
  }
}
global_connect
puts "kit_eco: $split compound gates split"

# -----------------------------------------------------------------------------
# Timing repair with the banned list in force
# -----------------------------------------------------------------------------

kit_eco::step "setup by sizing"
repair_timing -setup -setup_margin 2 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap

# Slew and hold are repaired on placement estimates. With the extraction
# loaded, repair_design builds its trees from the stored guides, which no
# longer match every net that the frozen database's own ECO rerouted
# (RSZ-0074 on u_beat_asm.beat_data[309] in a trial on run 007), and
# estimates mixed into the extraction stop it (EST-0104).
estimate_parasitics -placement

kit_eco::step "slew and capacitance"
# The nets over the slew limit on the update's extraction are split first,
# since the estimates below may not see them
puts "kit_eco: [kit_eco::split_slew_nets $slew_plan BUFx4f_ASAP7_75t_L] buffers split nets with an extracted slew miss"
repair_design -slew_margin 10 -cap_margin 10

# Hold cells go only where the update's extraction shows an endpoint under
# 1 ps after the swaps, one ahead of each such endpoint. On placement
# estimates, repair_timing put 8 hold buffers in run 014's rebuild and 23 in
# run 018's build for endpoints that the extraction passed, and in run 018
# none at the one endpoint that it failed (u_slot_xbar.data_select[665]/D,
# -0.28 ps at FF after the route).
if { [llength $hold_ends] } {
  kit_eco::step "hold"
  puts "kit_eco: [dpr::insert_hold_cells $hold_ends kit_eco_hold] hold cells ahead of endpoints under 1 ps on the update's extraction"
} else {
  puts "kit_eco: no endpoint under 1 ps of hold on the update's extraction, no hold cell"
}

# New cells and nets of the repairs carry the ECO's prefix, so that they stay
# apart from those of dpr's own closure
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $frozen_names $name] || [string match kit_eco_* $name] } {
    continue
  }
  $inst rename kit_eco_$name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && ![string match kit_eco_* [$net getName]] } {
      $net rename kit_eco_[$net getName]
    }
  }
}
global_connect

# -----------------------------------------------------------------------------
# Legalization of changed cells
# -----------------------------------------------------------------------------

kit_eco::step "legalization"
dpr::legalize_changed $record
check_placement

set left 0
foreach inst [$block getInsts] {
  if { [dict exists $banned_set [[$inst getMaster] getName]] } {
    incr left
  }
}
if { $left } {
  error "kit_eco: $left banned instances left after the edits"
}

kit_eco::step "timing after the edits"
kit_eco::timing_summary [file join $reports 8_kit_eco_placed.txt] \
  "After the edits, placement estimates with the update's capacitance"

if { !$route } {
  # A trial stops here: routing this block takes hours and most of the
  # machine's memory.
  orfs_write_db [file join $results 8_kit_eco_placed.odb]
  puts "kit_eco: DPR_KIT_ECO_ROUTE is not set, so routing was skipped"
  exit 0
}

# -----------------------------------------------------------------------------
# Routing of changed nets
# -----------------------------------------------------------------------------

# The changed cells keep a free site on either side (dpr::legalize_changed),
# so only their own nets are unrouted, as in the closure ECO
dpr::unroute_changed $record -1

kit_eco::step "global route"
global_route -end_incremental

# Detailed routing runs in sessions of its own (flow/eco_route.tcl with the
# stem 8_1), which retry on a pin without access point
orfs_write_db [file join $results 8_1_edit.odb]
orfs_write_sdc [file join $results 8_1_edit.sdc]
