============================================================
r35 to r48: release 3.0 on a 10% smaller outline
============================================================

Release 3.0 is release 2.0's netlist on a die of 2,865.60 x 1,920.24 um (5,502,643 um2, 89.9% of
release 2.0's), with the core derived at a starting utilization of 0.74 and every unit placed in a
region of its own along the data flow (the block specification, "Floorplan", "Release 3.0"). The
outline is the same in every run below, so the die-area goal is met by construction; what the runs
decided is the channel heights, the regions and their units, and the clock tree. Every run was at
eight threads unless noted. Overflow is counted as the global router counts it, in gcell edges over
the adjusted capacity, "first" after the clock tree and "last" where detailed routing starts.
Setup is at the slow corner with max RC and hold at the fast corner with min RC, after the ECO
stage. Runs r35 to r40 were made with no spare cells, to plan the spare clusters on r40.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first / last
     - setup / hold (ns)
     - what it showed
   * - r35
     - regions per unit; C2 and C3 111 um, C4 81 um; the accumulation's read and add stages as one
       unit in the east halves of C2 and C3 and the east of C4
     - placement only: 6,705 and 8,919 tracks of excess in C2 and C3 in the placement's
       congestion map
     - not routed
     - the shared stages' wires ran between three boxes, and slice 4's B capture registers lay in
       another unit's region at the top of C4 (22 tracks over at one edge); picture
       ``r35_place.png``
   * - r36
     - C2 and C3 96 um, C4 66 um; the shared stages in a strip beside the macro zone at C2 and C3
       height, the map's flank below them
     - 3,309 edges, 7,963 tracks; detailed routing not started
     - -1.408 at global route (slice 0's sums from the strip, 1,000 um)
     - every channel and the east strip overflowed; the stages must sit with the slices;
       ``r36_place.png``
   * - r37
     - the read and add stages' registers go by connection and join the slices they feed; the
       drain a full-height column; the map's flank in the west zone
     - 591 edges; not started
     - +0.195 / +0.101 after the tree
     - C2 and C3 at 96 um overflowed at the column gap's mouths and east ends; ``r37_place.png``
   * - r38
     - C2 and C3 126 um
     - 395 edges; not started
     - +0.226 / +0.100 after the tree
     - channels clear; all the overflow was vertical at the bottom of the east zone, where 2,100
       cells of decode logic that synthesis shares between the five engines sat in engine 0's band
       and sent their wires up through the other bands; ``r38_place.png``
   * - r39
     - every cell that feeds several units joins its driver's unit
     - global routing failed (GRT-0116), up to 15.8 times the capacity at C2's east end
     - not judged
     - the rule also moved the read stage into the map, far from the slices; dropped;
       ``r39_place.png``
   * - r40
     - r38 with only the cells that feed more than one engine joined to the drain
     - 3 / 5; 0 router violations, detailed routing 25 s
     - -0.398 at global route, before repair
     - the floorplan works; the spare clusters are planned on this placement (126 clusters);
       ``r40_place.png``
   * - r41
     - spares in; two clusters that fell within a cluster's width of each other now kept 60 um
       apart; regions kept for the placement round the clusters; capture registers centred on
       their pins; the reset tree's root found behind a placement buffer
     - 3 / 4
     - +0.137 / +0.090
     - the clock report failed: 0.732 ns early to late, and 0.561 ns of slew on a leaf wire that
       joined a map flag gate in C1 to the accumulation's forward gate in C3, 1,000 um apart.
       Sign-off run s17 on this layout: 29 checks passed, IR failed on feed points of release 2.0's
       outline, record failed on the changed die, core and wire length
   * - r42
     - sink clusters at most 150 um across
     - 2 / 2
     - +0.128 / +0.075
     - slew clear (0.323 ns); 0.663 ns early to late, slice 3's B capture branch 0.37 ns late;
       eight rounds of the routed tree's evening out and a lower late bound (0.22 ns) changed
       nothing
   * - r43
     - the tree builder's skew bound 0.15 ns (four threads)
     - 1 / 1
     - +0.161 / +0.072
     - 0.585 ns early to late, insertion 2.868 ns
   * - r44
     - sink clusters at most 300 um across (four threads)
     - 3 / 3
     - +0.122 / +0.029
     - 0.856 ns early to late; dropped
   * - r45
     - r43 at eight threads, the release layout
     - 1 / 1; 0 router violations
     - +0.161 / +0.072
     - the one edge is vertical, in the west zone beside table A0's west end, where the map's
       terms and the segment path's wires climb to C2; ``doc/routed.png``
   * - r46
     - the west zone kept free of cells 30 um beside the west mouths of C2 and C3
     - 16 edges; not started
     - not judged
     - the placement moved and C1 by bank 2 overflowed; dropped
   * - r47
     - global route reserve on Metal2 0.55 in place of 0.6
     - 2 / 4
     - not judged
     - worse; dropped
   * - r48
     - the r46 keep-out at 10 um
     - 2 / 2
     - not judged
     - worse than r45; dropped

Sizing recovery after closure, on r45's routed layout (the ECO stage's ``ECO_RECOVER_POWER``):

.. list-table::
   :header-rows: 1

   * - run
     - recovery
     - cell area (um2, fill and decap left out)
     - setup / hold (ns)
     - clock spread, early to late (ns)
   * - r45
     - none
     - 1,971,295
     - +0.161 / +0.072
     - 0.585
   * - r49
     - every path with slack, 7,478 cells resized
     - 1,944,589 (-1.4%)
     - +0.161 / +0.071
     - 0.607, over the 0.6 ns limit
   * - r50
     - the same with the clock tree's cells kept
     - 1,944,589
     - +0.161 / +0.071
     - 0.607
   * - r51
     - the same with the registers also kept
     - 1,972,507
     - +0.161 / +0.074
     - 0.585

The saving of r49 came from smaller registers, whose clock pins and rerouted clock wires moved the
spread over the limit, and with the registers kept nothing was left to recover, so the release
layout is r45 without recovery. Release 2.0's layout r34 counts 1,965,340 um2 on the same count,
so release 3.0's cell area is 0.3% larger, from the repairs of the denser placement.

What stayed open: detailed routing starts from one gcell edge, one track over, where the target is
none (``signoff/pending``, ``route_overflow``). Three changes aimed at that edge (r46 to r48) each
moved the placement and left more. The routing itself ends with 0 violations.

Unit report of r45 (``make unit-report``): the share of each unit's netlist cells' area inside its
region is 0.991 (drain, track output) to 1.000 (segment path, engines 0 to 3); the 888 read-data
capture registers lie at most 52.8 um from their pins (mean 16.0 um); the flow added 41,000 cells
besides the 2,772 spares (port, repair, tree and tie cells), which the report gives to units by
connection but does not hold to the regions. The boxes of some units' netlist cells reach far
outside their regions (slice 0's to x = 2,133 um), because a few cells that the search gave to a
unit sit with the logic that they are wired to.

Clock report of r45 at the slow corner with max RC in the func mode::

   PASS  insertion delay: 2.868 ns latest (limit 3.000) ... 2.282 ns earliest, over 14851 pins (14 of them SRAM)
   PASS  skew: 0.294 ns over late arrivals, 0.585 ns from earliest early to latest late (limit 0.600)
   PASS  clock-path slew: 0.316 ns worst (limit 0.500) at clkbuf_8_10__f_core_clk/A, 0 of 21650 tree pins over

Metal-only trial on r45 (``flow/metal_eco_trial.changes``): ``make metal-eco`` (run t07, 1.5
minutes) cloned ``_093286_`` (a NOR2 of the segment path with seven loads) onto the spare NOR2 of
cluster c087, 19 um away, for three of its loads, and put the spare buffer of cluster c000 in
front of the D input of ``u_ahb_regs.shadow[29]``: 11 commands, 8 nets routed again, 0 router and
0 antenna violations, only Metal1 to Metal5 and Via1 to Via4 changed in the GDS. Hold at that D
input went from +0.133 to +0.243 ns at the fast corner; setup through the clone stayed at +1.195
ns or more at slow. ``signoff run signoff/csl_metal_eco.toml --record`` (run t08, 27 minutes):
SIGNOFF PASS, 30 checks, frozen 12 of 12 with 0 cells added, removed, resized or moved and 9 nets
rerouted.
