# -----------------------------------------------------------------------------
# unit_cells.tcl
# Every placed cell's unit and box, for scripts/unit_picture.py
# -----------------------------------------------------------------------------
# usage: DPR_ODB=FILE DPR_UNIT_CSV=FILE openroad -no_init -exit scripts/unit_cells.tcl
#
# Synthesis flattens the design, so only flops, latches and macros keep their
# unit in their names (u_parser.state, u_payload_queue/...). Every other cell
# gets the unit of the first named cell that it feeds: a walk backwards from
# the named cells through data inputs, level by level, gives each unnamed
# driver the unit of the cell that reached it first. Clock pins and scan
# inputs are not walked. Cells that drive a clock net count as "clock tree";
# cells that reach no named cell (port buffers, tie cells) as "other".
# Fill, tap and other physical-only cells are left out.

read_db $::env(DPR_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

namespace eval unit_cells {}
proc unit_cells::skip_pin { iterm } {
  return [expr { [[$iterm getMTerm] getName] in {CLK SI SE} }]
}

set unit_of [dict create]
set queue {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ([$master getType] ne "CORE" ||
       [regexp {^(TAPCELL|FILLER|DECAP|FILL)} [$master getName]]) } {
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  set clock 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  if { $clock } {
    dict set unit_of $name "clock tree"
  } elseif { [regexp {^(u_[A-Za-z0-9_]+?)[./]} $name -> unit] } {
    dict set unit_of $name $unit
    lappend queue $inst
  }
}

# Backward walk, level by level
while { [llength $queue] } {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [unit_cells::skip_pin $iterm] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set other [$driver getInst]
        set other_name [$other getName]
        if { [dict exists $unit_of $other_name] } {
          continue
        }
        dict set unit_of $other_name $unit
        lappend next $other
      }
    }
  }
  set queue $next
}

set handle [open $::env(DPR_UNIT_CSV) w]
puts $handle "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax],[$block getDbUnitsPerMicron]"
foreach inst $cells {
  set name [$inst getName]
  set unit [expr { [dict exists $unit_of $name] ? [dict get $unit_of $name] : "other" }]
  if { [[$inst getMaster] isBlock] } {
    set unit "macro $unit"
  }
  set box [$inst getBBox]
  puts $handle "$unit,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
close $handle
puts "unit_cells: [llength $cells] cells written to $::env(DPR_UNIT_CSV)"
