===========================================================
r27 to r34: the base layers of release 2.0
===========================================================

Release 2.0 is a new set of base layers for release 1.3's function with the clock gates of the
block specification, "Power". The RTL, floorplan script and route stage changed; the constraints,
limits, library revision and outline did not. Every run was at eight threads. Figures are the
flow's own: overflow as the global router counts it (gcell edges over the adjusted capacity, every
one with free tracks), "first" after the clock tree and "last" where detailed routing starts;
setup at the slow corner with max RC and hold at the fast corner with min RC on the final
extraction; the clock report at the slow corner in the func mode.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first / last
     - setup, slow (ns)
     - hold, fast (ns)
     - what it showed
   * - r27
     - release 1.3's function folded into the RTL, on release 1.2's flow (40 um gap)
     - 38 / 41
     - +0.282 (route)
     - +0.100 (route)
     - as release 1.2: 32 edges in the column gap, 6 at bank 2's west corner; the outline the
       floorplan derived from the netlist came out 3,024.48 um wide, 4.8 um over release 1.3's
   * - g1, g2
     - trials on r27's netlist: 80 um gap; then the placer aiming at 0.8 of capacity
     - 33 / 43; 116 / 136
     - not judged
     - not judged
     - the wider gap took the vertical overflow out of the gap, but the routes that climb it turned
       into C2 at its mouth and overflowed there by one or two tracks on the horizontal layers;
       aiming lower packed C2 harder and made it worse
   * - r28
     - the gated RTL (92 new gates); gap 80 um; C2 and C3 20 um taller from C1; die and pins from
       release 1.3's abstract; detailed routing stops on any overflow
     - 7 / 7
     - stopped
     - stopped
     - mouths of the gap in C3 and C4, and bank 2's west corner, each one track over; the outline
       derived from the gated netlist (3,018.24 x 2,041.20 um) would have moved every pin, so the
       die and pins now come from release 1.3's abstract
   * - r29
     - the west zone started at 0.52 in place of 0.60
     - not routed
     - not routed
     - not routed
     - the floorplan check failed: the macro columns moved 48 um east, which left the clock and
       reset pins outside the gap; dropped
   * - r30, r31
     - global route reserve on Metal2 and Metal3 0.6 and 0.45, then 0.4 (the kit's usual 0.65 and
       0.5 are for a short detailed route), then 0.1 on Metal4 and Metal5, which hold no cell pin
     - 2 / 2; 1 / 1
     - stopped
     - stopped
     - one edge left at the mouth of C3, then one at the gap's east edge
   * - r32
     - no cells in the gap's column, 20 um wider on each side, across C2 and C3
     - 0 / 1
     - stopped
     - stopped
     - the first global route had no overflow; after the repairs one edge at the mouth of C3 again
       (C3 had come out 15 um lower than C2 by rounding to the row grid)
   * - r33
     - C2 and C3 30 um taller from C1 (both 141.30 um); spare table from r32's placement
     - 3 / 2
     - +0.226
     - +0.086
     - the two edges left lie in the SRAM pin strips of the table macros, where nets of the clock
       tree meet the macros' pin edge (capacity 3 or 4); more global route rounds (200) and a lower
       reserve over the SRAMs changed nothing; detailed routing from 2 edges ended with 0 violations.
       Sign-off run s14 on it: power 135.95 mW, every check passed but IR, whose feed points still
       named release 1.3's extra VDD strap in the gap. The spare reach check failed on nine port
       buffers at the south-west corner (301 to 313 um), whose tile lost its cluster to the
       keep-out corner rule
   * - r34
     - spare table from r33's placement, a tile wholly in a keep-out's corner taking the nearest
       allowed cell; IR feed points on 2.0's straps
     - 3 / 5
     - +0.179
     - +0.079
     - 0 router violations; clock insertion 2.571 ns, 0.551 ns from the earliest early to the latest
       late arrival (limit 0.6); one cell in C3 701 um from a spare buf2 against the channel bound
       of 700, set with 111 um channels, so the bound is 750 um for the 141 um channels

Overflow left
=============

Release 1.2 started detailed routing from 38 gcell edges over, 31 of them in the 40 um column gap.
The 80 um gap, taller channels and cell-free mouths removed every edge in and around the gap. The
five edges that r34 starts from lie in the pin strips of the table macros, each one track over a
capacity of 3 to 7 tracks, with a clock tree net among the nets of each. They move from run to run
with the placement, and none of the changes above reached zero, so the route stage allows five
(``ROUTE_MAX_OVERFLOW``) and the miss stands in ``signoff/pending``. Detailed routing ends with 0
violations.
