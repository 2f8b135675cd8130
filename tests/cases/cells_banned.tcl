# -----------------------------------------------------------------------------
# cells_banned.tcl
# Database copy with banned, SLVT and clock-tree faults
# -----------------------------------------------------------------------------

read_db $::env(DPR_CELLS_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc twin {name vt} {
  global db
  regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" twin_name
  return [$db findMaster $twin_name]
}

# Each swap below must take, or the case proves nothing
proc swap {inst master} {
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "cannot swap [$inst getName] to [expr {$master eq "NULL" ? "a missing master" : [$master getName]}]"
  }
}

set flops {}
set compound {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {[llength $flops] < 3 && [regexp {^(DFFHQN|SDFH)x1_ASAP7_75t_L$} $name]} {
    lappend flops $inst
  }
  if {[llength $compound] < 2 && [regexp {^OA22x2_ASAP7_75t_R$} $name]} {
    lappend compound $inst
  }
}
if {[llength $flops] < 3 || [llength $compound] < 2} {
  error "too few flops or OA22 cells to plant the case"
}

# three SLVT flops
foreach inst $flops {
  swap $inst [twin [[$inst getMaster] getName] SL]
}
incr slvt [llength $flops]

# two four-input AOI cells, same pin names as OA22
foreach inst $compound {
  swap $inst [$db findMaster AOI22xp5_ASAP7_75t_R]
}

# SLVT clock buffer in front of the first flop
set flop [lindex $flops 0]
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] case_clock_buffer]
set buffered_net [odb::dbNet_create $block case_clock_buffered]
$clock_pin disconnect
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $buffered_net
$clock_pin connect $buffered_net
incr cells
incr slvt

# RVT cells to SLVT until the share passes 36%
set target [expr {int(0.36 * $cells) + 1}]
foreach inst [$block getInsts] {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_R$} $name] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $name]
      && [lsearch -exact $compound $inst] < 0} {
    swap $inst [twin $name SL]
    incr slvt
  }
}
if {$slvt < $target} {
  error "only $slvt of $target SLVT cells planted"
}

write_db $::env(DPR_CASE_ODB)
puts "cells_banned: [llength $flops] SLVT flops, [llength $compound] AOI22 cells, one SLVT clock buffer,\
      $slvt SLVT cells of $cells"
