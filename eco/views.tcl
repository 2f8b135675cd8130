# -----------------------------------------------------------------------------
# views.tcl
# Hand-off views of one corner or mode
# -----------------------------------------------------------------------------

foreach name { DPR_VIEW_ODB DPR_VIEW_TASK DPR_VIEW_NAME DPR_VIEW_DIR DPR_VIEW_LIBS DPR_VIEW_RULES } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views.tcl: $name is not set"
  }
}
set task $::env(DPR_VIEW_TASK)
set name $::env(DPR_VIEW_NAME)
set out $::env(DPR_VIEW_DIR)
file mkdir $out

foreach lib $::env(DPR_VIEW_LIBS) {
  if { ![file readable $lib] } {
    error "views.tcl: missing Liberty file $lib"
  }
  read_liberty $lib
}
read_db $::env(DPR_VIEW_ODB)

if { $task eq "lef" } {
  write_abstract_lef -bloat_occupied_layers [file join $out dpr.lef]
  puts "views.tcl: dpr.lef written"
  exit 0
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of rules, so every corner's SPEF is extracted alike
set spef [file join $out dpr_$name.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(DPR_VIEW_RULES)
write_spef $spef
read_spef $spef
if { $task ne "liberty" } {
  file delete $spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1

# write_timing_model counts the clock port's driving cell into every arc, so
# the Liberty view is written with the clock ports left undriven. The SDC of
# each mode keeps its drivers.
if { $task eq "liberty" } {
  rename set_driving_cell kit_views_set_driving_cell
  proc set_driving_cell { args } {
    set data_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
    set kept {}
    foreach port [lindex $args end] {
      if { [get_full_name $port] in $data_ports } {
        lappend kept $port
      }
    }
    if { [llength $kept] } {
      kit_views_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
}

set mode [expr { $task eq "liberty" ? "func" : $name }]
source [file join constraints dpr_$mode.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

if { $task eq "liberty" } {
  write_timing_model -library_name dpr_$name -cell_name dpr [file join $out dpr_$name.lib]
  puts "views.tcl: dpr_$name.lib and dpr_$name.spef written"
} elseif { $task eq "sdc" } {
  write_sdc [file join $out dpr_$name.sdc]
  puts "views.tcl: dpr_$name.sdc written"
} else {
  error "views.tcl: unknown task $task"
}
