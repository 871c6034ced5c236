# Islands stand on a lattice over the band between the macro rows, and over
# each gap between two macros of a row, where the register port and the
# repeaters of the macro pins lie. A gap's first lattice row would stand at
# the band's edge, which the band's lattice covers, so it is left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set inset 1.6
set rams [insts_of fakeram7_256x256]
set south_rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $rams {expr {[[$inst getBBox] yMin] == [$core yMin] ? $inst : [continue]}}]]
set north_rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $rams {expr {$inst in $south_rams ? [continue] : $inst}}]]
set band_bottom [expr {[microns [[[lindex $south_rams 0] getBBox] yMax]] + $macro_halo}]
set band_top [expr {[microns [[[lindex $north_rams 0] getBBox] yMin]] - $macro_halo}]

set spare_points [spare_lattice [expr {[microns [$core xMin]] + $inset}] $band_bottom \
  [expr {[microns [$core xMax]] - $inset}] $band_top $spare_radius $spare_band_rows]

foreach {row_rams from to} [list $south_rams $band_bottom $core_bottom $north_rams $band_top $core_top] {
  foreach left [lrange $row_rams 0 end-1] right [lrange $row_rams 1 end] {
    set x0 [expr {[microns [[$left getBBox] xMax]] + $macro_halo + $inset}]
    set x1 [expr {[microns [[$right getBBox] xMin]] - $macro_halo - $inset}]
    set gap [spare_lattice $x0 [expr {min($from, $to)}] $x1 [expr {max($from, $to)}] $spare_radius]
    foreach point $gap {
      if {abs([lindex $point 1] - $from) > 0.01} {
        lappend spare_points $point
      }
    }
  }
}
