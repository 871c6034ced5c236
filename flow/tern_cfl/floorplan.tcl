# routing layers
# Signals stay on M7 and below, under the M8 and M9 grid. M1 is left to cell
# pins and rails, as the platform does.
set_routing_layers -signal M2-M7 -clock M4-M7

# Update and record pins keep to 90..176 um above the core bottom, which
# Revision B leaves in place.
set pin_band {90.0 176.0}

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
set slot_pin_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$slot_pin_tracks getGridY] track_first track_next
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
# The pair stands 25 um east of the centre, centred on the pin band that
# both revisions keep, facing each other over a channel that holds the lane
# select.
set list_master [[ord::get_db] findMaster fakeregfile_128x64]
set list_width [$list_master getWidth]
set list_height [$list_master getHeight]
set list_x [ord::microns_to_dbu [expr {$core_left + $core_width / 2 + 25.0}]]
set list_y [ord::microns_to_dbu [expr {$core_bottom + ([tcl::mathop::+ {*}$pin_band] - [microns $list_height]) / 2}]]
set list_channel [ord::microns_to_dbu 10.0]

# pin column
set pin_layers {}
set pin_low {}
set pin_high {}
set pin_rows {}
foreach mterm [$list_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_layers [[$box getTechLayer] getName]
      lappend pin_low [$box xMin]
      lappend pin_high [$box xMax]
      lappend pin_rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set pin_low [tcl::mathfunc::min {*}$pin_low]
set pin_high [tcl::mathfunc::max {*}$pin_high]
if {[llength $pin_layers] != 1 || $pin_low != 0} {
  error "fakeregfile_128x64 pins are not one column on the west edge ($pin_layers from x $pin_low)"
}

# track grids
# The pins are 24 nm wide on M4 and 24 nm from the macro's own M4 supply
# bars. An M5 track across them makes the router drop its vias there and
# widen the M4 onto the bars, so each macro goes to the nearest place where
# its pins lie on M4 tracks and midway between two M5 tracks.
set tech [[ord::get_db] getTech]
set pin_layer [$tech findLayer $pin_layers]
set access_layer [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
set pin_tracks [[[ord::get_db_block] findTrackGrid $pin_layer] getGridY]
set pin_track_origin [lindex $pin_tracks 0]
set pin_track_pitch [expr {[lindex $pin_tracks 1] - $pin_track_origin}]
set access_tracks [[[ord::get_db_block] findTrackGrid $access_layer] getGridX]
set access_track_origin [lindex $access_tracks 0]
set access_track_pitch [expr {[lindex $access_tracks 1] - $access_track_origin}]

set pin_phase [lsort -unique [lmap row $pin_rows {expr {$row % $pin_track_pitch}}]]
if {[llength $pin_phase] != 1} {
  error "fakeregfile_128x64 pin centres are not on one $pin_layers track pitch"
}

# Moves value by the least amount that leaves it at phase on the grid of
# origin and pitch.
proc snap_to_grid {value origin pitch phase} {
  set shift [expr {($origin + $phase - $value) % $pitch}]
  if {2 * $shift > $pitch} {
    set shift [expr {$shift - $pitch}]
  }
  expr {$value + $shift}
}

# placement
set pin_middle [expr {($pin_low + $pin_high) / 2}]
set list_y [snap_to_grid $list_y $pin_track_origin $pin_track_pitch [expr {-$pin_phase}]]
set list_x0 [snap_to_grid $list_x $access_track_origin $access_track_pitch \
  [expr {$access_track_pitch / 2 - ($list_width - $pin_middle)}]]
set list_x1 [snap_to_grid [expr {$list_x0 + $list_width + $list_channel}] \
  $access_track_origin $access_track_pitch [expr {$access_track_pitch / 2 - $pin_middle}]]
foreach inst [insts_of fakeregfile_128x64] {
  if {![regexp {u_next\D*(\d)} [$inst getName] -> index]} {
    error "next-pointer macro [$inst getName] has no index in its name"
  }
  set x [expr {$index == 0 ? $list_x0 : $list_x1}]
  set orient [expr {$index == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $list_y]] \
    -orientation $orient -exact
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
set band_low [expr {$core_bottom + [lindex $pin_band 0]}]
set band_high [expr {$core_bottom + [lindex $pin_band 1]}]
set gap_west [expr {$core_left + 2 * $ram_width + $channel + $macro_halo}]
set gap_east [expr {$core_right - 2 * $ram_width - $channel - $macro_halo}]

place_edge_pins left {upd_valid upd_ready upd_index upd_mask upd_data} {M4 M6} $band_low $band_high
place_edge_pins right {rec_valid rec_index rec_data crd_return} {M4 M6} $band_low $band_high
place_edge_pins top {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {M5 M7} $gap_west $gap_east

# clk lands at the middle of the south gap, under the trunk
place_edge_pins bottom {scan_in rst_reg_n clk_reg scan_en clk test_mode rst_n scan_out} {M5 M7} $gap_west $gap_east
