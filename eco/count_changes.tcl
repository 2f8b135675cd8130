# -----------------------------------------------------------------------------
# count_changes.tcl
# Changed and moved instances of the ECO
# -----------------------------------------------------------------------------

set changed_limit_percent 5.0
set moved_limit_percent   2.0

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names  {^(TAPCELL|FILLER|FILLCELL|DECAP)}

# name -> {master x y orient} of every instance that the netlist holds
proc read_instances { path } {
  global physical_types physical_names
  if { ![file readable $path] } {
    error "no readable database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    error "$path holds no block"
  }
  set found [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in $physical_types || [regexp $physical_names [$master getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    dict set found [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  if { [dict size $found] == 0 } {
    error "$path has no instance"
  }
  return $found
}

proc percent { part whole } {
  return [expr { $whole > 0 ? 100.0 * $part / $whole : 0.0 }]
}

# =============================================================================
# Comparison
# =============================================================================

if { [catch {
  foreach name { DPR_FROZEN_ODB DPR_ECO_ODB } {
    if { ![info exists ::env($name)] } {
      error "$name is not set"
    }
  }
  set frozen [read_instances $::env(DPR_FROZEN_ODB)]
  set eco [read_instances $::env(DPR_ECO_ODB)]

  set added {}
  set removed {}
  set resized {}
  set moved {}
  set resized_moved 0
  dict for { name entry } $eco {
    if { ![dict exists $frozen $name] } {
      lappend added $name
    }
  }
  dict for { name entry } $frozen {
    if { ![dict exists $eco $name] } {
      lappend removed $name
      continue
    }
    set now [dict get $eco $name]
    set resize [expr { [lindex $entry 0] ne [lindex $now 0] }]
    set move [expr { [lrange $entry 1 3] ne [lrange $now 1 3] }]
    if { $resize } {
      lappend resized $name
      incr resized_moved $move
    } elseif { $move } {
      lappend moved $name
    }
  }
} message] } {
  puts "FAIL  count_changes: $message"
  exit 1
}

# =============================================================================
# Report
# =============================================================================

# Changed counts against the frozen instances. Moved counts only the
# instances that kept their master, against all of those.
set frozen_count [dict size $frozen]
set changed_count [expr { [llength $added] + [llength $removed] + [llength $resized] }]
set rest_count [expr { $frozen_count - [llength $removed] - [llength $resized] }]
set changed_percent [percent $changed_count $frozen_count]
set moved_percent [percent [llength $moved] $rest_count]

set lines {}
lappend lines [format "frozen     %8d  %s" $frozen_count $::env(DPR_FROZEN_ODB)]
lappend lines [format "eco        %8d  %s" [dict size $eco] $::env(DPR_ECO_ODB)]
lappend lines [format "added      %8d" [llength $added]]
lappend lines [format "removed    %8d" [llength $removed]]
lappend lines [format "resized    %8d  (%d of them also moved)" [llength $resized] $resized_moved]
lappend lines [format "changed    %8d  %6.3f %% of %d frozen instances, limit %.1f %%" \
  $changed_count $changed_percent $frozen_count $changed_limit_percent]
lappend lines [format "moved      %8d  %6.3f %% of %d unchanged instances, limit %.1f %%" \
  [llength $moved] $moved_percent $rest_count $moved_limit_percent]
foreach { label names } [list added $added removed $removed resized $resized moved $moved] {
  if { [llength $names] } {
    lappend lines [format "  first %-8s %s" $label [join [lrange [lsort $names] 0 4] " "]]
  }
}

set failures 0
if { $changed_percent > $changed_limit_percent } {
  lappend lines "FAIL  changed: $changed_count instances, [format %.3f $changed_percent] % over $changed_limit_percent %"
  incr failures
} else {
  lappend lines "PASS  changed: [format %.3f $changed_percent] %"
}
if { $moved_percent > $moved_limit_percent } {
  lappend lines "FAIL  moved: [llength $moved] instances, [format %.3f $moved_percent] % over $moved_limit_percent %"
  incr failures
} else {
  lappend lines "PASS  moved: [format %.3f $moved_percent] %"
}

puts [join $lines "\n"]
if { [info exists ::env(DPR_CHANGES_REPORT)] } {
  set handle [open $::env(DPR_CHANGES_REPORT) w]
  puts $handle [join $lines "\n"]
  close $handle
}
exit [expr { $failures ? 1 : 0 }]
