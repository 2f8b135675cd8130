# -----------------------------------------------------------------------------
# check_cells.tcl
# Vt mix and banned cells of a database
# -----------------------------------------------------------------------------

# =============================================================================
# Limits
# =============================================================================

set slvt_limit_percent  35.0
set banned_limit        0

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names  {^(TAPCELL|FILLER|DECAP)}
set sequential_names {^(DFF|SDF|DHL|DLL|ICG)}
set buffer_names     {^(BUF|INV|HB|CKINV)}
set clock_pins       {CLK clk wclk rclk}

# =============================================================================
# Reporting
# =============================================================================

set failures 0
set printed_limit 10

proc fail {item message} {
  global failures
  incr failures
  puts "FAIL  $item: $message"
}

proc pass {item message} {
  puts "PASS  $item: $message"
}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc base_of {master_name} {
  return [lindex [split $master_name "_"] 0]
}

# Driving instance of a net, or NULL for a port or an undriven net
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# =============================================================================
# Inputs
# =============================================================================

if {[catch {

  if {![info exists ::env(DPR_CELLS_ODB)] || ![file readable $::env(DPR_CELLS_ODB)]} {
    error "no readable database in DPR_CELLS_ODB"
  }
  set database $::env(DPR_CELLS_ODB)

  if {![info exists ::env(DPR_DONT_USE)] || ![file readable $::env(DPR_DONT_USE)]} {
    error "no readable banned-cell list in DPR_DONT_USE"
  }
  set banned_file $::env(DPR_DONT_USE)

  # banned-cell list
  set handle [open $banned_file]
  set banned_names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $banned_names] == 0} {
    error "$banned_file is empty"
  }
  foreach name $banned_names {
    set name [string trim $name]
    if {![regexp {^\w+_ASAP7_75t_(SL|L|R)$} $name]} {
      error "unparsed line '$name' in $banned_file"
    }
    set banned($name) 1
  }

  # Every SLVT sequential cell that the list bans must be one that this
  # check takes for a flop, latch or clock gate, or the Vt rule would miss it.
  foreach name [array names banned] {
    if {[vt_of $name] eq "SL" && ![regexp {^(AOI|OAI|A2O1A1I|O2A1O1I)} $name]
        && ![regexp $sequential_names $name]} {
      error "banned cell $name is neither a four-input AOI/OAI nor a known sequential cell"
    }
  }

  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$database holds no block"
  }

  # =============================================================================
  # Cell census
  # =============================================================================

  set cells 0
  set physical 0
  set macros 0
  set slvt 0
  set banned_count 0
  set sequential {}
  set macro_insts {}
  array set banned_masters {}
  array set unparsed {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      incr macros
      lappend macro_insts $inst
      continue
    }
    if {[string match "CORE*" $type] == 0 && [string match "ENDCAP*" $type] == 0} {
      set unparsed($name) $type
      continue
    }
    if {[lsearch -exact $physical_types $type] >= 0 || [regexp $physical_names $name]} {
      incr physical
      continue
    }
    set vt [vt_of $name]
    if {$vt eq ""} {
      set unparsed($name) $type
      continue
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
    if {[info exists banned($name)]} {
      incr banned_count
      incr banned_masters($name)
    }
    if {[regexp $sequential_names $name]} {
      lappend sequential $inst
    }
  }

  puts "check_cells: $database"
  puts "check_cells: $cells standard cells, $physical physical-only cells and $macros macros"

  foreach name [lsort [array names unparsed]] {
    fail census "master $name of type $unparsed($name) is neither a standard cell with a known Vt nor physical-only"
  }
  if {$cells == 0} {
    error "no standard cell in $database"
  }

  # =============================================================================
  # SLVT share
  # =============================================================================

  set share [expr {100.0 * $slvt / $cells}]
  set figure [format "%.2f%% SLVT (%d of %d cells), limit %.0f%%" $share $slvt $cells $slvt_limit_percent]
  if {$share <= $slvt_limit_percent} {
    pass slvt_share $figure
  } else {
    fail slvt_share $figure
  }

  # =============================================================================
  # Banned cells
  # =============================================================================

  set figure "$banned_count instances of the [array size banned] cells in [file tail $banned_file]"
  if {$banned_count <= $banned_limit} {
    pass banned $figure
  } else {
    fail banned $figure
    set listed 0
    foreach name [lsort [array names banned_masters]] {
      if {[incr listed] > $printed_limit} {
        break
      }
      puts "      $banned_masters($name) x $name"
    }
  }

  # =============================================================================
  # Flops, latches, clock gates and clock buffers
  # =============================================================================

  # Clock buffers are found by walking back from every clock pin of a
  # sequential cell or macro through buffers, inverters and clock gates.
  set clock_buffers {}
  array set visited {}
  set pending {}
  foreach inst [concat $sequential $macro_insts] {
    foreach pin $clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [$net getName]
    if {[info exists visited($net_name)]} {
      continue
    }
    set visited($net_name) 1
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getMaster] getName]
    if {[regexp $buffer_names $driver_name]} {
      lappend clock_buffers $driver
      set input [$driver findITerm A]
    } elseif {[regexp {^ICG} $driver_name]} {
      set input [$driver findITerm CLK]
    } else {
      continue
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend pending [$input getNet]
    }
  }

  set not_lvt {}
  set sequential_misses 0
  set buffer_misses 0
  foreach inst $sequential {
    if {[vt_of [[$inst getMaster] getName]] ne "L"} {
      lappend not_lvt $inst
      incr sequential_misses
    }
  }
  foreach inst $clock_buffers {
    if {[vt_of [[$inst getMaster] getName]] ne "L"} {
      lappend not_lvt $inst
      incr buffer_misses
    }
  }
  set figure "$sequential_misses of [llength $sequential] flops, latches and clock gates,\
              $buffer_misses of [llength $clock_buffers] clock buffers not LVT"
  if {[llength $not_lvt] == 0} {
    pass lvt_clocked $figure
  } else {
    fail lvt_clocked $figure
    foreach inst [lrange $not_lvt 0 [expr {$printed_limit - 1}]] {
      puts "      [$inst getName] ([[$inst getMaster] getName])"
    }
  }

} message]} {
  puts "FAIL  check_cells: $message"
  exit 1
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_cells: FAIL, $failures item(s)"
  exit 1
}
puts "check_cells: PASS"
exit 0
