# -----------------------------------------------------------------------------
# kit_extract.tcl
# Extraction of the frozen database with the kit's and the update's rules,
# sourced by kit_eco.tcl in a session of its own (DPR_KIT_ECO_PHASE=extract)
# -----------------------------------------------------------------------------

# OpenRCX reorders each net's wire in the database that it extracts. Written
# back, the reordered wires lost the end extension of 28 short M2 segments in
# the GDS of run 012's first pass (sign-off lvs, gds/wires), so this session
# writes only the SPEF and the reports, never the database.

# -----------------------------------------------------------------------------
# Extracted capacitance before and after the update
# -----------------------------------------------------------------------------

# Length in microns of each layer under a routed net
proc kit_eco::layer_lengths { wire } {
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op in $paths } {
      set last ""
    } elseif { $op in $points } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne "" } {
        set length [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        set layer [[$decoder getLayer] getName]
        if { ![dict exists $lengths $layer] } {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr { [dict get $lengths $layer] + [dpr::um $length] }]
      }
      set last $point
    }
  }
  return $lengths
}

# Four signal nets of at least 20 um in each layer group, each with the
# given share of its length on that group. Nets on M5 to M7 keep their pin
# access on M2 and M3, so their share is set lower.
set groups [dict create lower {layers {M2 M3 M4} share 0.9} upper {layers {M5 M6 M7} share 0.7}]
set samples [dict create lower {} upper {}]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  set lengths [kit_eco::layer_lengths [$net getWire]]
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if { $total < 20.0 } {
    continue
  }
  dict for { group entry } $groups {
    if { [llength [dict get $samples $group]] >= 4 } {
      continue
    }
    set on 0.0
    foreach layer [dict get $entry layers] {
      if { [dict exists $lengths $layer] } {
        set on [expr { $on + [dict get $lengths $layer] }]
      }
    }
    if { $on / $total >= [dict get $entry share] } {
      dict lappend samples $group [list $net $total [expr { $on / $total }]]
    }
  }
  if { [llength [dict get $samples lower]] >= 4 && [llength [dict get $samples upper]] >= 4 } {
    break
  }
}
dict for { group picked } $samples {
  if { [llength $picked] < 4 } {
    error "kit_eco: only [llength $picked] sample nets on the $group layers"
  }
}

proc kit_eco::extract { rules } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
}

# Wire capacitance to ground and coupling, in fF
proc kit_eco::net_capacitance { net } {
  return [expr { [$net getTotalCapacitance] + [$net getTotalCouplingCap] }]
}

kit_eco::step "extraction with the kit's rules"
kit_eco::extract [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set kit_capacitance [dict create]
dict for { group picked } $samples {
  foreach entry $picked {
    set net [lindex $entry 0]
    dict set kit_capacitance [$net getName] [kit_eco::net_capacitance $net]
  }
}

kit_eco::step "extraction with the update's rules"
kit_eco::extract [file join $update_dir rcx_patterns_update.rules]
set lines [list [format "%-6s %-40s %9s %7s %10s %10s %7s" group net length_um share kit_ff update_ff ratio]]
dict for { group picked } $samples {
  foreach entry $picked {
    lassign $entry net total share
    set before [dict get $kit_capacitance [$net getName]]
    set after [kit_eco::net_capacitance $net]
    if { $before <= 0.0 } {
      error "kit_eco: no extracted capacitance on [$net getName]"
    }
    lappend lines [format "%-6s %-40s %9.1f %7.2f %10.3f %10.3f %7.4f" \
      $group [$net getName] $total $share $before $after [expr { $after / $before }]]
  }
}
set handle [open [file join $reports 8_kit_update_capacitance.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]


write_spef $update_spef
read_spef -corner slow $update_spef
read_spef -corner fast $update_spef

kit_eco::step "timing before the ECO"
kit_eco::timing_summary [file join $reports 8_kit_eco_before.txt] \
  "Frozen database, update's extraction ($update_spef)"
