# -----------------------------------------------------------------------------
# port_skew.tcl
# Port-register clock arrival against the mean, one corner
# -----------------------------------------------------------------------------

foreach name { DPR_SKEW_ODB DPR_SKEW_LIBS DPR_SKEW_CORNER DPR_SKEW_PARASITICS DPR_SKEW_LIMIT_PS DPR_SKEW_REPORT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "port_skew.tcl: $name is not set"
  }
}
set corner $::env(DPR_SKEW_CORNER)
set limit $::env(DPR_SKEW_LIMIT_PS)
set parasitics $::env(DPR_SKEW_PARASITICS)

foreach lib $::env(DPR_SKEW_LIBS) {
  if { ![file readable $lib] } {
    error "port_skew.tcl: missing Liberty file $lib"
  }
  read_liberty $lib
}
if { ![file readable $::env(DPR_SKEW_ODB)] } {
  error "port_skew.tcl: missing database $::env(DPR_SKEW_ODB)"
}
read_db $::env(DPR_SKEW_ODB)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Extraction for a routed database, the flow's wire estimates before routing
if { [string match "extract:*" $parasitics] } {
  set rules [string range $parasitics 8 end]
  if { ![file readable $rules] } {
    error "port_skew.tcl: missing extraction rules $rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef [file rootname $::env(DPR_SKEW_REPORT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif { $parasitics eq "placement" } {
  if { ![info exists ::env(PLATFORM_DIR)] } {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
  }
  source [file join flow rc.tcl]
  estimate_parasitics -placement
} else {
  error "port_skew.tcl: DPR_SKEW_PARASITICS is '$parasitics', not extract:RULES or placement"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join constraints dpr_func.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Register arrivals
# -----------------------------------------------------------------------------

# Each register's arrival is the midpoint of its early and late rising-edge
# latency, in ps. Macros and clock gates are no registers of the tree.
proc arrival_ps { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || $early eq "INF" || $late eq "INF" } {
    error "port_skew.tcl: no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc is_flop_pin { pin } {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  return [regexp {^(DFF|SDF)} [$master getName]]
}

set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [is_flop_pin $pin] } {
    dict set arrivals [get_full_name [$pin instance]] [arrival_ps $pin]
  }
}
if { [dict size $arrivals] == 0 } {
  error "port_skew.tcl: no flop is clocked by core_clk"
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Flops whose data pin an input reaches, and flops from which an output is
# reached, in the func mode. scan_en and test_mode are held by case analysis
# there, and the clocks are no data.
set held { scan_en test_mode core_clk cfg_clk }
set inputs [lmap port [all_inputs] { expr { [get_full_name $port] in $held ? [continue] : $port } }]
set port_flops {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set name [get_full_name [[get_property $path_end endpoint] instance]]
  if { [dict exists $arrivals $name] } {
    dict set port_flops $name 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000000] {
  set start [get_property $path_end startpoint]
  if { [get_property $start is_port] } {
    continue
  }
  set name [get_full_name [$start instance]]
  if { [dict exists $arrivals $name] } {
    dict set port_flops $name 1
  }
}
if { [dict size $port_flops] == 0 } {
  error "port_skew.tcl: no core_clk flop on a port path"
}

# -----------------------------------------------------------------------------
# Offsets
# -----------------------------------------------------------------------------

# The port budgets count from the mean over every core_clk flop, and the
# specification states the figure over the port registers, so both are held
# to the limit
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}
set mean_all [mean [dict values $arrivals]]
set mean_port [mean [lmap name [dict keys $port_flops] { dict get $arrivals $name }]]

set lines {}
lappend lines [format "corner %s  parasitics %s  limit_ps %.1f" $corner $parasitics $limit]
lappend lines [format "flops %d  port_registers %d  mean_all_ps %.1f  mean_port_ps %.1f" \
  [dict size $arrivals] [dict size $port_flops] $mean_all $mean_port]

set failed 0
foreach { label reference } [list all $mean_all port $mean_port] {
  set offsets {}
  foreach name [dict keys $port_flops] {
    lappend offsets [list [expr { [dict get $arrivals $name] - $reference }] $name]
  }
  set offsets [lsort -real -index 0 $offsets]
  lassign [lindex $offsets 0] low low_name
  lassign [lindex $offsets end] high high_name
  set worst [expr { max(abs($low), abs($high)) }]
  set over [llength [lmap item $offsets { expr { abs([lindex $item 0]) > $limit ? 1 : [continue] } }]]
  set verdict [expr { $worst <= $limit ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  lappend lines [format "%s  against the %s mean: earliest %+.1f ps (%s), latest %+.1f ps (%s), %d over %.1f ps" \
    $verdict $label $low $low_name $high $high_name $over $limit]
}

# Spread by register group, for reading the tree
set groups {}
foreach name [dict keys $port_flops] {
  regsub {\[[0-9]+\].*$} $name {} group
  regsub {\$.*$} $group {} group
  dict lappend groups $group [expr { [dict get $arrivals $name] - $mean_all }]
}
lappend lines "group offsets from the mean over every flop (ps): count, min, mean, max"
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  lappend lines [format "  %-48s %5d %+7.1f %+7.1f %+7.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

set handle [open $::env(DPR_SKEW_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if { $failed } {
  puts "port_skew.tcl: FAIL, a port register is more than $limit ps from the mean at $corner"
  exit 1
}
puts "port_skew.tcl: PASS at $corner"
