===========================================================
r08 to r16: the block laid out again on library 0.1.4
===========================================================

After run i01 decided that the block is laid out again with every stage on the kit's library
revision 0.1.4 (commit 9fd09b6), runs r08 to r16 closed it. The RTL, netlist (synthesis already
mapped with 0.1.4), constraints, outline, floorplan, limits and targets are those of release 1.0;
only placement, the clock tree, routing and the ECO stage were redone. Each run took about seven
minutes from placement to GDS. Runs at eight threads were in ``build/flow``, those at six beside
them in a second build folder; a run at six threads is not byte-equal to one at eight and served
to judge an idea, not to release.

Figures are the flow's own (``flow/final_timing.tcl`` on the final extraction, setup at the slow
corner with max RC, hold at the fast corner with min RC). Overflow is in gcell edges over the
adjusted capacity as the global router counts them (GRT-9010); every such edge still had free
tracks. "First" is the first global route after the clock tree, "before detailed routing" the
state after the repairs on the global routes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first / before detailed routing
     - setup, slow (ns)
     - hold, fast (ns)
     - what limited or failed
   * - r08
     - library 0.1.4 alone (8 threads)
     - 31 / 40
     - +0.095
     - +0.072
     - setup: ``u_map_link.c_forward[0]`` to ``bank_wdata[3][41]``, 43 stages, not repaired since
       the ECO aimed at +0.05; clock-path slew 0.83 ns at ``clkbuf_2_1_0_core_clk/A`` (limit
       0.5), the root buffer driving three branch buffers over 2.9 mm; skew 0.619 ns early to late
   * - r09
     - routability-driven placement, the placer's aim 1.0 (8 threads)
     - 20 / 20
     - +0.118
     - +0.078
     - the same 0.83 ns clock-path slew: the tree's root is placed alike
   * - r10
     - clock tree wires at most 800 um, ECO setup margin 0.15 ns (8 threads)
     - 12 / 18
     - +0.083
     - +0.078
     - no clock pin over its limit (worst 0.347 ns), insertion 2.624 ns, skew 0.535 ns; setup: SRAM
       read ``u_bank3`` ``A_DOUT[55]``, the SRAM clock 0.676 ns apart from its capture flops
   * - r11
     - the placer's aim 0.9 (6 threads)
     - 3 / 21
     - +0.131
     - +0.080
     - setup: SRAM read ``u_table_a4`` ``A_DOUT[1]``, through two inverters to a capture flop
       0.9 mm from the pin
   * - r12
     - global routes laid anew after the repairs (8 threads)
     - 3 / 23
     - +0.118
     - +0.065
     - laying the routes anew left more overflow (21 after the incremental routes, 23 after);
       setup as r11
   * - r13
     - r12 with the clock tree wires unbounded (6 threads)
     - 24 / 38
     - +0.109
     - +0.088
     - overflow again worse after laying anew (22, then 38)
   * - r14
     - every SRAM capture flop at its pin (8 threads)
     - 17 / 42
     - not reached
     - not reached
     - 888 of 888 connected read data pins with their flop at the pin (856 in r08 to r13); the
       ECO stage stopped: its tie-cell rebuild named a new cell ``tie_group_0``, which placement
       had already made
   * - **r15**
     - tie cells of the ECO numbered on from placement's; routes no longer laid anew (8 threads,
       commit 063d013)
     - 17 / 24
     - **+0.158**
     - **+0.080**
     - setup: SRAM read ``u_map_link.u_bank2`` ``A_DOUT[35]``, no cell on the path; hold:
       ``u_seg_fit.s7_term[4][0]`` to the scan input of ``u_map_link.c_token[61]``
   * - r16
     - r15 with the clock tree wires unbounded (6 threads)
     - 60 / 65
     - +0.125
     - +0.081
     - kept the 800 um bound

What the changes fixed, at their causes
=======================================

- **SRAM read group** (release 1.0's limit, again the limit on 0.1.4). The placement stage puts
  each read data flop at its SRAM pin, after removing a lone buffer that timing-driven placement
  had put in front of it. On 0.1.4 the placer put inverter pairs there as well, which the step did
  not remove, so 40 of the 896 read data pins kept a flop away from the pin (49 in r07): in r11
  and r12 the worst setup path was a read through two inverters and 0.9 mm of wire (0.248 ns
  after the pin). The step now removes any chain of buffers, or of inverters in pairs, in front of
  the flop, and tells how many pins it left: none in r15 (888 pins moved, 157 cells removed; the
  other 8 read data pins are unconnected). The worst read path in r15 has no cell and no wire
  delay; what is left is the SRAM's clock-to-output at the slow corner against the clock at the
  capture flop (arrival at the pin 9.224 ns).
- **Clock tree**. Left to itself on 0.1.4 the builder made a root that drives three branch
  buffers over 2.9 mm of trunk, whose far input read 0.61 ns of slew after routing and 0.83 ns
  after the ECO stage rerouted it, over the 0.5 ns clock-path limit of the constraints (r08, r09;
  the ECO stage has no repair for clock nets). ``CTS_BUFFER_DISTANCE`` = 800 um bounds every tree
  wire: in r10 to r15 no tree pin is over the limit, at 0.02 to 0.1 ns more insertion delay, and
  setup was better with it than without (r15 +0.158 against r16 +0.125 ns).
- **Setup margin**. The ECO stage repaired only what fell below +0.05 ns, so r08 kept a path at
  +0.095 ns; it now aims at +0.15 ns (``ECO_SETUP_MARGIN``), above the +0.1 ns that the release
  keeps.
- **Tie cells in the ECO stage**. The ECO stage rebuilds tie-cell trees that a repair has
  buffered; its new cells were numbered from 0 and took names that placement had used, which gave
  no cell and stopped the stage (r14). They are now numbered on past the names in use.

Overflow before detailed routing
================================

Release 1.0's last global route (r07) overflowed 54 gcell edges by 56 tracks over the adjusted
capacity, at the west segment inputs and along the SRAM channels (``doc/congestion.png`` of that
release). What was done about it on 0.1.4:

- Routability-driven placement: the placer swells cells where its global routes crowd. At its
  own aim (1.0) the first global route fell from 31 edges (r08) to 12 to 20 (r09, r10); at 0.9 to
  3 to 17 (r11, r12, r14, r15), with the placer's estimate of the busiest 1% of the routing cells
  at 1.01 of that aim. Setup did not suffer (r09 +0.118 against r08 +0.095 ns).
- The repairs on the global routes (in r15 3,628 buffers for slew and setup, 1,061 for hold and
  13,400 resized cells) add the overflow back: 17 edges became 24 in r15. Laying every route anew after the repairs was tried
  (r12 to r14) and left more, not less (23, 38 and 42 edges), so it was taken out again.

So detailed routing in r15 started from global routes that exceed the adjusted capacity on 24
gcell edges by 25 tracks (by the route report's own count from the congestion report, 22 edges
by 23 tracks), every edge by one or two tracks and each with free tracks on the layer: the
adjustment (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) withholds a share of every layer's
tracks for the detailed router, and these edges use a track of that share. The congestion
report is rewritten by each later global routing (the route report counts before that), so which
edges these were was not kept.
Detailed routing went from 36,480 violations after its first pass to 1, 1 and then 0 in its
third optimization round, and the ECO stage's router with 0 as well. The picture ``doc/congestion.png``
marks the entries of the congestion report that the last global routing wrote, that of the
repairs on the extracted routes, 74 marks: they lie in the two channels between the SRAM rows,
most where the column gap crosses them, and along the east edge of the SRAM columns; the west
segment inputs, release 1.0's other cluster, have none.

Left as it is: the SRAM channels are 40 um column gaps and row gaps of the frozen floorplan;
widening them would move the macros, which the release keeps.

r15, the final layout
=====================

Commit 063d013 (views and pictures 226fcf8). ``make THREADS=8 eco gds views``.

- Placement: 112,308 instances; 888 SRAM capture flops at their pins; tie trees as in 1.0.
- Clock tree: every wire at most 800 um; own clock report passes at every corner in both modes:
  slow, max RC: insertion 2.523 ns, skew 0.332 ns over late arrivals and 0.581 ns from the
  earliest early to the latest late (limit 0.6); typical 1.655 ns, 0.284 / 0.444 ns; fast,
  min RC: 1.143 ns, 0.247 / 0.357 ns; clock-path slew 0.341 ns at most (slow), 0 of 20,194 tree
  pins over 0.5 ns.
- Routing: 0 router violations, 6,321,889 um of signal wire; route check setup +0.336 ns, hold
  +0.100 ns on the first extraction.
- ECO stage: 1,040 cells added, 297 resized, 3 removed, 2,351 nets routed again, 0 router
  violations; 121,434 instances besides fill.
- Timing on the final extraction: slow setup +0.158 ns, hold +0.180 ns; typical +2.382 / +0.132;
  fast +3.050 / +0.080 ns. No slew, capacitance or fanout violation at any corner.
- Core reset tree: 19 cells deep, latest arrival 6.669 ns at slow, recovery +2.884 ns, removal
  +0.444 ns at fast.
- Hand-off report: all four items pass (trunk below Metal4 only in ways into pins, padding,
  reserved Metal5 tracks, no TopMetal2).
- Path groups (``runs/r15_path_groups.rst``): setup is limited by the SRAM read group (+0.158 ns),
  then the candidate accumulator's adders (+0.368 ns) and paths between units (+0.384 ns); hold by
  scan data inputs between units (+0.080 ns) and SRAM inputs (+0.083 ns).

What would buy more read margin and was not done: the SRAM clocks arrive level with their
capture flops by design (``CTS_SRAM_BALANCE_*``); the write side into the SRAMs has +5.6 ns of
setup, so an earlier SRAM clock would move slack from write to read, but it would widen the
core clock skew that the specification bounds at 0.6 ns over every register and SRAM pin, of
which r15 uses 0.581 ns.

Full DRC deck (run d02)
=======================

``signoff run signoff/csl_full_drc.toml --only drc -j 3 --out build/signoff/d02`` on the r15
layout, beside the release run s09: the kit's full deck, extra rules included, 862 KLayout rules,
0 markers, 4,453 s. The GDS held every shape and cell of the database. The SRAMs' insides are the
kit's black boxes and density was not checked, as in d01.
