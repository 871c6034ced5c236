F3: next-pointer macros placed by their pin access
==================================================

The two ``fakeregfile_128x64`` macros have all 210 signal pins in one column
on M4, each pin 24 by 24 nm at the west edge of the unrotated macro, with pin
centres at 60 + 48k nm. The macro's own M4 supply bars start 24 nm inside the
pins (x = 48 nm) and are 96 nm wide, so any M4 that a signal adds on the inner
side of a pin lands within the 72 nm that wide M4 needs. ``u_next[0]`` is MY
and ``u_next[1]`` R0, so both pin columns face the 10 um channel.

In F1 the pair moved 0.27 um west and 2.16 um lower and left router markers
at ``u_next[1]``. Neither the rows nor the M4 tracks explain it. The move is
5 sites and 8 rows, so the macro edges lie against the sites and rows
exactly as at the good position, 2 nm short of a site boundary. The placement
command moves a macro in y until its pins lie on M4 tracks (y = 12 + 48n nm,
131.70 became 131.712 and 129.55 became 129.552 um), so the pins were on
track at both positions. It does not move the macro in x. The 0.27 um move
shifts the pins by 30 nm against the M5 tracks (x = 12 + 48n nm), which the
router uses to reach the pins from above. At the good position, the outer
edge of the ``u_next[0]`` pins lies on an M5 track and the nearest track to
``u_next[1]`` is 16 nm outside its pins. At the failing position, an M5 track
runs 14 nm inside the ``u_next[1]`` pins. The router put its vias on that
track and made up the M4 minimum area inward, across the gap onto the supply
bars (routed DEF, one of 210 pins)::

   - _10366_ ( u_list.u_next\[1\].u_macro rdata_out[0] ) ( _34034_ B1 ) + USE SIGNAL
     + ROUTED M4 ( 157692 129612 ) RECT ( 11 -12 61 12 )
     NEW M4 ( 157692 129612 ) VIA45

   violation type: Metal Spacing
           srcs: net:_10366_ inst:u_list.u_next\[1\].u_macro
           bbox = (157.7530, 129.6000) - (157.7780, 129.6240) on Layer M4

Every run below went from floorplan to detailed routing with only the
next-pointer macros moved, at 4 threads. The distance is from the outer
edge of a macro's pins to the nearest M5 track, positive outside the pins
and negative inside them (the pins span -24 to 0 nm).

.. list-table::
   :header-rows: 1

   * - ``u_next[0]``, ``u_next[1]`` x (um)
     - y (um)
     - M5 track, [0] and [1] (nm)
     - router markers
     - time
   * - 139.588, 157.948 (current)
     - 131.712
     - 0, +16
     - 0
     - (1)
   * - 139.318, 157.678 (F1)
     - 129.552
     - -18, -14
     - 183 at [1]
     - 151 s
   * - 139.606, 157.966
     - 131.712
     - -18, -14
     - 183 at [1] (2)
     - 141 s
   * - 139.300, 157.660
     - 129.552
     - 0, +16
     - 0
     - 106 s
   * - 139.594, 157.954
     - 131.712
     - -6, +22
     - 411 at [0]
     - 148 s
   * - 139.600, 157.960
     - 131.712
     - -12, -20
     - 411 at [0]
     - 174 s
   * - 139.612, 157.972
     - 131.712
     - -24, -8
     - 72 at [0], 286 at [1]
     - 121 s
   * - 139.618, 157.978
     - 131.712
     - +18, -2
     - 61 at [0], 277 at [1] (2)
     - 117 s
   * - 139.624, 157.984
     - 131.712
     - +12, +4
     - 0
     - 123 s
   * - 139.630, 157.990
     - 131.712
     - +6, +10
     - 0 at the pins (2)
     - 123 s
   * - 139.576, 157.992
     - 131.712
     - +12, +12
     - 0
     - 118 s
   * - 139.528, 157.944
     - 131.712
     - +12, +12
     - 0
     - 106 s
   * - 138.520, 156.888 (rule)
     - 117.264
     - +12, +12
     - 0
     - 125 s

(1) The base build of the same commit, not run again. (2) One more M6
spacing marker, on the north macros' clock net near (137, 204.5) um, far
from the pair.

The failing x and y were also tried apart. The failing x at the good y
failed the same way (183 markers), and the good x at the failing y routed
clean. Every macro that failed had an M5 track inside its pins or on
their inner edge, but for one whose next track lay 6 nm past the inner edge.
Two macros with a track 18 and 20 nm inside the pins routed clean because
the router reached them on M4 alone, which cannot be relied on. With the
pins midway between two M5 tracks, 12 nm clear of each, all seven macro
placements routed clean, at each of the three ways in which the M4 cross
tracks (36 nm pitch) can lie against them.

The floorplan script now reads the pin layer and the pin column from the
macro's LEF view and the M4 and M5 track grids from the database, puts each
macro at the nearest place where its pins lie on M4 tracks and midway
between two M5 tracks, and places it with ``-exact``. The pair is aimed
25 um east of the core centre and centred on the pin band (90 to 176 um above
the core bottom), which Revision B keeps, so both revisions get the same
place: ``u_next[0]`` at (138.520, 117.264) um and ``u_next[1]`` at
(156.888, 117.264) um, over a channel of 10.008 um. The floorplan check
passed, the route had no marker, and the flow's own extraction gave:

==========================  ===============  ===============
figure                      current place    rule's place
==========================  ===============  ===============
router markers              0                0
setup, func SS (ps)         +56.3            +49.2
hold, worst at FF (ps)      +9.3             +6.9
==========================  ===============  ===============

Revision B, in its present outline of 224.856 by 266.76 um, put the pair at
the same place, passed the floorplan check against the base revision and
routed with no marker. The outline of 90 rows (266.22 um) was not tried.

The sign-off command was not run on the new place, and timing there is the
flow's own figure only. The M3 tracks play no part, because the macro's M3
obstruction covers its whole footprint and leaves no room for a via from
below.
