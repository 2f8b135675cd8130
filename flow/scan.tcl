# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap before placement
# -----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en and
# SI open until the chains are stitched. odb cannot swap masters whose pin lists
# differ, so each flop is rebuilt under its own name. Both stages of the reset
# synchronizers are DFFASRHQN, which have no scan twin, and stay as they are.
proc dpr::swap_scan_flops { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if { $scan_enable eq "NULL" } {
    error "dpr: port scan_en drives no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master eq "NULL" } {
      error "dpr: no scan twin for $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach { pin net } $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  set left [llength [lsearch -all -regexp \
    [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFH}]]
  if { $left } {
    error "dpr: $left DFFH flops are left without a scan twin"
  }
  puts "dpr: $swapped flops swapped to SDFH"
  return $swapped
}

