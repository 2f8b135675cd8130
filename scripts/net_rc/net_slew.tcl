# -----------------------------------------------------------------------------
# net_slew.tcl
# Slew of one net's load pins at SS on three kinds of parasitics: a SPEF of
# the routed block (sign-off's extraction), the placement estimate, or the
# global-routing estimate (a database that holds its guides). Used in run 017
# to find where the estimates of a net part from its extraction.
#
# Environment: DPR_NET, DPR_NET_ODB, DPR_NET_SDC, DPR_NET_PARASITICS
# (a SPEF path, "placement" or "global_routing"), DPR_NET_LVT (1: the
# driver is put on its LVT twin first, as before the closure ECO's swap),
# DPR_NET_SPEF_OUT (optional: where an estimate is written as SPEF),
# DPR_VIEWS (folder of the macros' slow Liberty views)
# -----------------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} else {
  set ::env(PLATFORM_DIR) $platform
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $::env(DPR_VIEWS)/fakeram_256x64_slow.lib
read_liberty $::env(DPR_VIEWS)/fakeregfile_128x64_slow.lib
read_db $::env(DPR_NET_ODB)
read_sdc $::env(DPR_NET_SDC)
source [file join [file dirname [info script]] .. .. flow rc.tcl]

set net [get_nets $::env(DPR_NET)]
set driver [get_pins -of_objects $net -filter "direction==output"]
set inst [get_cells -of_objects $driver]
if { $::env(DPR_NET_LVT) } {
  set master [get_property $inst ref_name]
  if { [regsub {_(SL|R)$} $master {_L} lvt] } {
    replace_cell $inst $lvt
  }
}

set source $::env(DPR_NET_PARASITICS)
set spef_out [expr { [info exists ::env(DPR_NET_SPEF_OUT)] ? $::env(DPR_NET_SPEF_OUT) : "" }]
if { $source eq "placement" || $source eq "global_routing" } {
  if { $spef_out ne "" } {
    estimate_parasitics -$source -spef_file $spef_out
  } else {
    estimate_parasitics -$source
  }
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $source] 1]
  read_spef $source
}

set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects $net -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set input [get_pins -of_objects $inst -filter "direction==input"]
puts [format "net_slew: %s parasitics %s driver %s (%s) input slew %.1f ps output slew %.1f ps worst load %s %.1f ps" \
  $::env(DPR_NET) [file tail $source] [get_full_name $driver] [get_property $inst ref_name] \
  [get_property $input slew_max] [get_property $driver slew_max] $worst_pin $worst]
report_dcalc -from [get_full_name $input] -to [get_full_name $driver] -digits 2
