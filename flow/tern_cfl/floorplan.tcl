# routing layers
# Signals stay on M7 and below, under the M8 and M9 grid. M1 is left to cell
# pins and rails, as the platform does.
set_routing_layers -signal M2-M7 -clock M4-M7

# slot macros
set ram_master [[ord::get_db] findMaster fakeram7_256x256]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

# Each row holds two banks. A bank's low and high macros face each other over
# its own pin channel, and the gap between the banks takes the north and south
# pins. The channels take whatever width the core has beyond 35 um of gap.
set bank_gap 35.0
set channel [expr {($core_width - 4 * $ram_width - $bank_gap) / 2}]
set column_x [list \
  $core_left \
  [expr {$core_left + $ram_width + $channel}] \
  [expr {$core_right - 2 * $ram_width - $channel}] \
  [expr {$core_right - $ram_width}]]

# Pins sit on the left edge of an unrotated macro with read data at the
# bottom. North macros are R0 and MY and south ones MX and R180, so that pins
# face the channel and read data faces the middle band.
#
# Each row starts flush with its core edge and steps into the core, if it
# must, to the first place that puts the macros' M4 pins on their tracks.
# The edge can then move by any number of rows. The macros are placed
# exactly, because the placer's own adjustment rounds to the nearest track
# and can push a north macro past the core edge.
set pin_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$pin_tracks getGridY] track_first track_next
set track_pitch [expr {$track_next - $track_first}]

proc place_on_pin_tracks {inst x y orient step_up} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set pin [[$inst findITerm clk] getBBox]
  set off_track [expr {(([$pin yMin] + [$pin yMax]) / 2 - $::track_first) % $::track_pitch}]
  if {$off_track != 0} {
    set move [expr {$step_up ? $::track_pitch - $off_track : -$off_track}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + [microns $move]}]] -orientation $orient -exact
  }
}

foreach inst [insts_of fakeram7_256x256] {
  if {![regexp {u_bank\D*(\d)\D*u_(low|high)} [$inst getName] -> bank half]} {
    error "slot macro [$inst getName] has no bank and half in its name"
  }
  set column [expr {2 * ($bank % 2) + ($half eq "high")}]
  set north [expr {$bank < 2}]
  if {$north} {
    set y [expr {$core_top - $ram_height}]
    set orient [expr {$half eq "low" ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orient [expr {$half eq "low" ? "R180" : "MX"}]
  }
  place_on_pin_tracks $inst [lindex $column_x $column] $y $orient [expr {!$north}]
}

# next-pointer macros
# The pair stands east of the centre in the middle band, facing each other
# over a channel that holds the lane select. It keeps its offset from the
# core's lower-left corner when the core is resized, because 0.27 um further
# west and 2.15 um lower its pins left 274 router markers.
set list_master [[ord::get_db] findMaster fakeregfile_128x64]
set list_width [microns [$list_master getWidth]]
set list_height [microns [$list_master getHeight]]
set list_channel 10.0
set list_x [expr {$core_left + 138.508}]
set list_y [expr {$core_bottom + 130.62}]
foreach inst [insts_of fakeregfile_128x64] {
  if {![regexp {u_next\D*(\d)} [$inst getName] -> index]} {
    error "next-pointer macro [$inst getName] has no index in its name"
  }
  set x [expr {$list_x + $index * ($list_width + $list_channel)}]
  set orient [expr {$index == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $list_y] -orientation $orient
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# Update and record pins keep to 90..176 um above the core bottom, which
# Revision B leaves in place.
set band_low [expr {$core_bottom + 90.0}]
set band_high [expr {$core_bottom + 176.0}]
set gap_west [expr {$core_left + 2 * $ram_width + $channel + $macro_halo}]
set gap_east [expr {$core_right - 2 * $ram_width - $channel - $macro_halo}]

place_edge_pins left {upd_valid upd_ready upd_index upd_mask upd_data} {M4 M6} $band_low $band_high
place_edge_pins right {rec_valid rec_index rec_data crd_return} {M4 M6} $band_low $band_high
place_edge_pins top {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {M5 M7} $gap_west $gap_east

# clk lands at the middle of the south gap, under the trunk
place_edge_pins bottom {scan_in rst_reg_n clk_reg scan_en clk test_mode rst_n scan_out} {M5 M7} $gap_west $gap_east
