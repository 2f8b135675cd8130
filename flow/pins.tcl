# -----------------------------------------------------------------------------
# pins.tcl
# Pin order and edges from the data flow
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) lib plan.tcl]

proc dpr::bits { name width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread pins evenly over the tracks of one layer between low and high (um).
# Vertical layers give x positions on the north or south edge, horizontal
# layers y positions on the east or west edge.
proc dpr::track_positions { layer_name count low high } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set usable [lsearch -all -inline -integer -exact -not \
    [lmap track $tracks { expr { $track >= [dpr::dbu $low] && $track <= [dpr::dbu $high] ? $track : -1 } }] -1]
  if { [llength $usable] < 2 * $count } {
    error "dpr: $count pins need at least [expr { 2 * $count }] $layer_name tracks, [llength $usable] lie in $low to $high um"
  }
  set positions {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend positions [dpr::um [lindex $usable [expr { int(($index + 0.5) * [llength $usable] / $count) }]]]
  }
  return $positions
}

proc dpr::place_row { pins layer_name edge low high { pin_length 0.192 } } {
  lassign [dpr::die_box] die_xl die_yl die_xh die_yh
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [dpr::um [$layer getWidth]]
  foreach pin $pins position [dpr::track_positions $layer_name [llength $pins] $low $high] {
    switch $edge {
      north { set location [list $position $die_yh] ; set size [list $width $pin_length] }
      south { set location [list $position $die_yl] ; set size [list $width $pin_length] }
      east  { set location [list $die_xh $position] ; set size [list $pin_length $width] }
      west  { set location [list $die_xl $position] ; set size [list $pin_length $width] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

set block [ord::get_db_block]
set plan [dpr::plan]
lassign [dpr::die_box] die_xl die_yl die_xh die_yh
lassign [dpr::core_box] core_xl core_yl core_xh core_yh

# -----------------------------------------------------------------------------
# North edge: register port, header vector and payload, M5
# -----------------------------------------------------------------------------

# Register port above the emit table, then the header vector with the template
# first (it addresses the table), core_clk at the middle of the edge
set register_port [concat cfg_rst_n cfg_clk cfg_req cfg_write [dpr::bits cfg_addr 10] \
  [dpr::bits cfg_wdata 32] cfg_ack [dpr::bits cfg_rdata 32]]
set header_vector [concat hv_valid hv_ready [dpr::bits hv_template 8] [dpr::bits hv_hdr_valid 16] \
  [dpr::bits hv_data 1024]]

# Payload lanes in byte order over the payload queue columns, keep beside its byte
set payload [list pl_tvalid pl_tready pl_tlast]
for { set lane 0 } { $lane < 64 } { incr lane } {
  for { set bit [expr { 8 * $lane }] } { $bit < 8 * $lane + 8 } { incr bit } {
    lappend payload "pl_tdata\[$bit\]"
  }
  lappend payload "pl_tkeep\[$lane\]"
}

lassign [dict get $plan queue_x] queue_xl queue_xh
set west_pins [concat $register_port $header_vector]
set middle [expr { ($die_xl + $die_xh) / 2.0 }]
set middle_index [expr { int([llength $west_pins] * ($middle - $core_xl) / ($queue_xl - $core_xl)) }]
set west_pins [linsert $west_pins $middle_index core_clk core_rst_n]

dpr::place_row $west_pins M5 north $core_xl $queue_xl
dpr::place_row $payload M5 north $queue_xl $core_xh

# -----------------------------------------------------------------------------
# South edge: egress stream in lane order, then test pins, M5
# -----------------------------------------------------------------------------

set egress [list eg_tvalid eg_tready eg_tlast]
for { set lane 0 } { $lane < 64 } { incr lane } {
  for { set bit [expr { 8 * $lane }] } { $bit < 8 * $lane + 8 } { incr bit } {
    lappend egress "eg_tdata\[$bit\]"
  }
  lappend egress "eg_tkeep\[$lane\]"
}
set test_pins [concat scan_en test_mode]
for { set chain 0 } { $chain < 24 } { incr chain } {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set test_width [expr { [llength $test_pins] * 0.288 }]
dpr::place_row $egress M5 south $core_xl [expr { $core_xh - $test_width }]
dpr::place_row $test_pins M5 south [expr { $core_xh - $test_width }] $core_xh

# -----------------------------------------------------------------------------
# East and west edges: recirculation band, M4 and M6
# -----------------------------------------------------------------------------

# Bit i of rc_in and rc_out share one height and one layer, so each wire runs
# straight across. Even bits take M4, odd bits M6, valid goes on top.
lassign [dict get $plan band] band_low band_high
set band_bits [concat [dpr::bits data 512] valid]
set m4_bits {}
set m6_bits {}
foreach bit $band_bits index [lsearch -all $band_bits *] {
  if { $index % 2 } {
    lappend m6_bits $bit
  } else {
    lappend m4_bits $bit
  }
}
foreach { layer_name layer_bits } [list M4 $m4_bits M6 $m6_bits] {
  set east_pins [lmap bit $layer_bits { string map {data rc_in_data valid rc_in_valid} $bit }]
  set west_pins [lmap bit $layer_bits { string map {data rc_out_data valid rc_out_valid} $bit }]
  dpr::place_row $east_pins $layer_name east $band_low $band_high
  dpr::place_row $west_pins $layer_name west $band_low $band_high
}

# -----------------------------------------------------------------------------
# Every pin placed
# -----------------------------------------------------------------------------

set unplaced [lmap bterm [$block getBTerms] {
  expr { [$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue] }
}]
if { [llength $unplaced] } {
  error "dpr: [llength $unplaced] pins have no place, first [lindex $unplaced 0]"
}
puts "dpr: [llength [$block getBTerms]] pins placed"
