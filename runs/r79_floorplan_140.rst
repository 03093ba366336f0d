======================================================
r79 to r109: floorplans for 28 macros at 140 MHz
======================================================

The 140 MHz grade builds each 512-word memory from two 256x64 macros of 784.48 x 118.78 um that
face each other across a channel, so the block has 28 macros in place of 14 of 191.34 um. These
runs chose the arrangement and the starting utilization before any layout went further than
placement. Every run is the floorplan, placement and placement report with no spare clusters, at
7.142 ns, on the trial netlist (release 3.0's RTL with the pair wrapper: 104,564 cells, 1.767 mm2
of cells with scan flops and 0.121 mm2 of padding) except r97 and r98, which use the RTL with both
recurrences moved into the read clock (101,197 cells). Congestion is the global router's estimate
on the placement (gcell edges over capacity, tracks over, worst edge), and the slack is the
placement report's at the slow corner under ideal clocks. The release 3.0 placement that routed
(r45) showed about 140 edges over by the same measure.

.. list-table::
   :header-rows: 1

   * - run
     - arrangement
     - core, die
     - channels (um, south to north)
     - start density of the engines, the map
     - congestion at placement
     - setup WNS / TNS (ns)
   * - r79
     - three columns of five bands, engines in the middle of the channels of the middle and east
       columns between the slices' pin strips
     - 0.74, 6.231 mm2
     - 169, 153, 169, 169, 153
     - 0.62, 0.67
     - 10,541 edges, 21,066 tracks, 8
     - -1.354 / -365.7
   * - r80
     - two columns of seven bands, engines in the east zone as in release 3.0
     - 0.74, 6.231 mm2
     - 7 x 47.5
     - 0.54, 0.67
     - 10,387 edges, 49,754 tracks, 15
     - -0.753 / -120.4
   * - r81, r82
     - three columns of five bands, the map's pairs stacked in the west column, the drain in the
       middle of the east column's channels, the engines in the east zone
     - 0.68, 6.773 mm2; 0.66, 6.976 mm2
     - 184, 153, 184, 184, 153
     - 0.77, 0.67; 0.68, 0.67
     - 5,581 edges, 10,016 tracks; 728 edges, 1,818 tracks
     - -1.720 / -358.5; -1.526 / -292.0
   * - r84, r85
     - three columns, six bands in the west and middle columns, the map's pairs two by two in
       bands 1 and 2, slices 0 to 3 in bands 3 to 6, slice 4's pairs stacked in the east column's
       bands 1 and 2, the east column's upper part joined to the east zone for the drain and the
       engines
     - 0.72, 6.402 mm2; 0.70, 6.582 mm2
     - 108 or 93 each
     - 0.76, 0.67; 0.68, 0.67
     - 5,794 edges, 19,138 tracks; 5,910 edges, 19,798 tracks
     - -0.510 / -34.8; -0.616 / -41.1
   * - r86, r87
     - as r85, the map's channels raised (weights 1.8 and 1.4)
     - 0.70
     - 153, 153, 78, 78, 93, 78; 138, 123, 93, 93, 93, 93
     - 0.63, 0.68; 0.65, 0.68
     - 4,539 edges, 7,943 tracks; 4,953 edges, 12,635 tracks
     - +0.122 / 0; -0.202 / -2.9
   * - r88 to r90
     - as r86, part of the map moved to the west zone's flank (channel density 0.45), at 0.70 and
       0.68, and r86 at 0.68
     - 0.70; 0.68, 6.773 mm2
     - as r86
     - 0.72, 0.54; 0.63, 0.53; 0.56, 0.68
     - 3,397; 3,213; 3,481 edges
     - -0.502; -0.055; +0.214
   * - r91 to r93
     - equal channels with the map at 0.45 or 0.40 in them, at 0.70 and 0.68
     - 0.70; 0.70; 0.68
     - 108 each; 123, 123, 93 ...; 108 to 123
     - 0.73, 0.57; 0.75, 0.54; 0.67, 0.55
     - 1,869; 2,109; 1,954 edges (the map's band-2 channel)
     - -0.908; -0.542; -0.845
   * - r94 to r96
     - band 2's channel alone raised (weight 1.6, 2.0, and 2.0 at 0.72), the map at 0.45
     - 0.70; 0.70; 0.72
     - 93, 153, 93, 108, 93, 93; 93, 184, 93, 78, 93, 93; 93, 168, 78, 93, 93, 78
     - 0.73, 0.56; 0.73, 0.55; 0.82, 0.55
     - 4,529; 718 edges, 1,848 tracks, 6; 5,341
     - -0.128; -0.182 / -0.3; -0.293
   * - r97, r98
     - r95 on the RTL with the recurrences in the read clock; r98 with band 2 at weight 2.2
     - 0.70, 6.546 mm2 (outline from this netlist)
     - 93, 168, 93, 93, 78, 93; 93, 184, 78, 93, 93, 78
     - 0.70, 0.54
     - 582 edges, 1,498 tracks, 7; 568 edges, 1,246 tracks, 6
     - -0.252 / -2.2; -0.376 / -8.2

Two columns (r80) leave seven channels of 47.5 um at 0.74 and of 65 um at the 7 mm2 cap, and every
channel overflowed along its whole length: each channel faces two rows of pins, as release 3.0's
C2 did, and that channel needed 126 um (runs r35 to r38). Seven channels of 100 um take a core of
about 8.5 mm2, so two columns cannot route under the cap.

Three columns of five bands give fifteen slots and channels of about 165 um at 0.74, but only
509 um of side zones. The segment path, the AHB registers, the drain, the engines and the track
output need about 2.0 mm2 at the 0.67 start density and would get 1.0 mm2. With the engines in the
channels (r79) each engine lay in a strip of 1,500 x 120 um across the gap between the middle and
east columns, and the placement map overflowed at both gap mouths, where an engine's halves meet,
with the engines' products at -1.35 ns. With the engines in the east zone (r81, r82) they fit only
at 0.66, on a die of 6.976 mm2, and the map's pairs stacked in one column put bank 0 1,200 um from
bank 3, which took the link decision to -1.53 ns.

Six bands in two columns and two pairs in the third (r84 on) free the third column's upper four
slots, which join the east zone as one area for the drain and the engines, and put the map's four
pairs two by two, as close as pairs can stand. At 0.72 the engines start at 0.76 to 0.82 and the
placement overflowed (r84, r96). At 0.70 with equal channels the map's band-2 channel overflowed
(r85), and 83% of the nets on those edges are inside the map. Raising band 2's channel and moving
part of the map to the west zone's flank (map channels at 0.45) cleared it: r95 and r97 show 718
and 582 edges, mostly in the slice channels at the gap between the west and middle columns,
against about 140 on release 3.0's routed placement, with the setup slack within 0.25 ns under
ideal clocks. At 0.68 the same changes gave no better map (r89, r90, r93), so 0.70 is the
arrangement's starting utilization, and the outline is fixed from the trial netlist at 0.70:
core 3,101.28 x 2,071.44 um, die 3,132.00 x 2,101.68 um, 6,582,460 um2. Run r99 is that fixed
outline's floorplan on the retimed RTL (its placement stopped in a placement script that was being
changed at the time); the runs from r100 on start from it.

The channel budget (``make channel-budget``), corrected against release 3.0's global route and
extended to these floorplans, does not rank the trials as the placement map does (rank correlation
-0.08 over fourteen trials): 70 to 92% of the nets on the edges over capacity run inside one unit,
mostly the map, and the model counts only nets between units. The one place where both agree is
the cut of the gap between the middle and east columns at band 2, where the slices and the map
climb to the drain: the model puts 238 to 259 nets on its 206 tracks, and the router overflowed
there in every trial of this arrangement. That cut is the risk that global routing of r99 must
show.

r100 took the chosen floorplan, with the core fixed and the column gaps kept free beside the macro
rows, on to the clock tree and global routing (no spare clusters, 8 threads). Placement put each
pair's read mux midway between its two read-data pins, and the clock tree balanced each macro's
clock pin against its pair's capture registers.

.. table:: r100

   =============================== ===========================================================
   stage                           result
   =============================== ===========================================================
   placement                       setup +0.084 ns under ideal clocks
   clock tree                      insertion 2.624 to 2.771 ns, skew 0.147 ns over the flops,
                                   0.160 ns with the 28 SRAM clock pins, 9 balance buffers;
                                   setup -0.109, hold +0.100 ns
   global route                    565 gcell edges over capacity by 1,504 tracks, all
                                   horizontal, in the slices' channels of bands 3 to 6 at the
                                   gap between the west and middle columns (172 in band 4);
                                   setup -0.367, hold +0.006 ns on the global routes
   detailed route                  not started: the stage stops on any edge over capacity
   =============================== ===========================================================

The nets on the edges over are the slices' base, sum, capture and add-stage registers. Each slice
has one datapath for both tables, and its two pairs stand 864 um apart across the gap, so the whole
datapath crosses the gap's 120 um mouth in a channel of 78 to 93 um. The worst setup path on the
global routes is an engine's product, as in synthesis. The floorplan check also failed on r100:
legalization pushed 16 macros' read muxes along crowded channel rows, up to 177.9 um from their pins
against a bound of 91.4 um, and the track output had 0.778 of its cells in its region.

r102 and r103 followed the cause. In r102 each table of a slice has its own datapath beside its
pair (103,789 cells against 101,197): the first global route left 171 edges over and the route
stage's end 198 (225 tracks), with the placement at +0.241 ns. The nets on the edges left were
both tables' capture registers of slices 1 and 4 running to the drain: synthesis merged the drain's
table select into unnamed cells, which join the unit of the first named register that they feed,
the drain, 128 bits a slice instead of 64. r103 gives the cells fed straight by a slice's capture
registers to that slice, and the route stage ended at 11 edges over by 11 tracks, with setup at
+0.194 ns at placement. r102's global routes ended at -0.005 ns of setup and +0.098 ns of hold.

.. table:: Global route of the chosen floorplan

   ====== ============================================= ================= =====================
   run    RTL and units                                 edges over        setup on global
                                                        (tracks)          routes (ns)
   ====== ============================================= ================= =====================
   r100   one datapath a slice                          565 (1,504)       -0.367
   r102   a datapath per table                          198 (225)         -0.005
   r103   and the drain's table select with the slice   11 (11)           not recorded
   ====== ============================================= ================= =====================

r104 to r108 added the spare clusters, planned again on a placement of the same floorplan without
them (125 clusters, 15 ungated, the plan's ungated bound derived at 1,250 um). With placement going
on around the fixed clusters, as in release 3.0, the global route left 209 edges over, in the
column gaps beside the map's bands (r104); keeping the clusters out of band 2's channel changed
nothing (r106, 219 edges); with no spares the same placement left 10 (r105), and with the clusters
only legalized in, 6 edges over by one track each, with setup at -0.353 ns on the global routes,
the worst in engine 0 and the fit (r107). Giving the drain the east strip below the free slots and
the engines compact bands above them left 137 edges and -0.299 ns at placement (r108), and was not
kept. Keeping the column gaps free of cells beside the macro rows (r101) left 287 edges, mostly
vertical in the gaps beside the map, and was taken back.

.. table:: Spare clusters and the global route

   ====== ================================================= ============ ==================
   run    change                                            edges over   setup on global
                                                                         routes (ns)
   ====== ================================================= ============ ==================
   r101   gap keep-outs, clusters, placement going on       287          -0.580
   r104   clusters, placement going on                      209          -0.040
   r105   no clusters                                       10           +0.053
   r106   no clusters in band 2's channel, going on         219          +0.053
   r107   clusters only legalized in                        6            -0.353
   r108   r107 with the drain below the free slots          137          -0.122
   ====== ================================================= ============ ==================

r107 was then taken through detailed routing, the ECO stage and the views with the route stage
allowed its six edges over (``ROUTE_MAX_OVERFLOW`` 10, for this run only), after the route stage
had learnt to measure the routing margin whenever it keeps a global route.

.. table:: r107 through the ECO stage

   ================================= ==========================================================
   item                              result
   ================================= ==========================================================
   detailed routing                  0 router violations; 7,605,885 um of signal wire
   extracted routes, route stage     setup +0.059, hold +0.101 ns after its repair
   ECO stage                         1,244 cells added, 316 resized, 2,824 nets routed again,
                                     0 router violations
   final timing, slow / typ / fast   setup -0.057 / +1.751 / +2.294 ns; hold +0.211 / +0.142 /
                                     +0.087 ns
   routing margin (global routes)    2,250 horizontal and 1,733 vertical edges at 90% or more,
                                     457 and 764 at capacity, 5 and 1 over
   clock report, slow, func          insertion 3.767 ns (limit 3.0), spread 0.666 ns (limit
                                     0.6): over both; clock-path slew 0.321 ns
   core reset tree                   14 cells deep, 2.742 ns after the select (bounds 20 cells
                                     and 4.2 ns), recovery +2.207 ns
   floorplan check                   2 failures: one read mux of bank 2's upper macro 192.6 um
                                     from its pin (bound 136.8 um), and the track output's
                                     share 0.943 (bound 0.95)
   ================================= ==========================================================

r109 took r107's placement through the clock tree with the tree builder's wire bound between two
tree cells raised from 800 to 1,200 um. On this outline only Metal5 crosses the macro rows, so the
vertical clock wires go round through the column gaps and side zones, and the 800 um bound put
repeaters in series on the trunk: in r107 three buf_4 stages took 1.14 ns to a branch point east of
the die's middle, and the extra depth was all above the clock gates (4 to 8 cells from the root to
a gate on release 3.0's outline, 7 to 11 on r107). With 1,200 um the builder's tree is 11 levels
deep in place of 16, the routed insertion is 2.669 ns (limit 3.0) and the spread 0.648 ns (limit
0.6, still over, after the ECO stage evened the tree out), the worst clock-path slew 0.442 ns, and
the final setup +0.112 ns at the slow corner and hold +0.085 ns at the fast. The latest branch is
the map's bank-write subtree. Sixteen tree settings were tried on r107's placement before it; two
trees with no wire bound could not be routed within the run's allowance of ten edges over.

Not run on r107 or r109: the sign-off, the hand-off report, equivalence, scan shift and the other
own checks. Not run: detailed routing of the other floorplans; the spare clusters (placed with none); the
picture of r79 comes from a rerun of its floorplan and placement at 4 threads, since the original
run's database was overwritten.

.. figure:: r79_place.png

   r79: engines in the channels (units by colour)

.. figure:: r80_place.png

   r80: two columns of seven bands

.. figure:: r82_place.png

   r82: three columns of five bands, the map stacked in the west column, the engines in the east
   zone at 0.66

.. figure:: r85_place.png

   r85: six bands in two columns and two pairs in the third, equal channels, at 0.70

.. figure:: r97_place.png

   r97: the chosen arrangement on the retimed RTL
