=========================================================
r17 to r26: the block closed again with spare clusters
=========================================================

Release 1.2 puts 127 clusters of spare cells into the base layers (the block specification,
"Spare cells"). The RTL, netlist, constraints, outline, floorplan, limits, targets and library
revision (0.1.4) are release 1.1's; placement, the clock tree, routing and the ECO stage were run
again. Every run was at eight threads in ``build/flow`` (the control run r22 in a folder of its own).
Runs r17 to r25 were made on the working tree before commit eda9c8c, each step of which went into
that commit and commit 72b6fcf; r26 is the layout of those commits.

Figures are the flow's own: setup at the slow corner with max RC and hold at the fast corner with
min RC on the final extraction (``flow/final_timing.tcl``), the clock report at the slow corner in
the func mode (``make clock-report``), and overflow as the global router counts it (GRT-9010, gcell
edges over the adjusted capacity, every one with free tracks): "first" is the first global route
after the clock tree, "before detailed routing" the routes after the repairs. Release 1.1 (r15):
17 / 24 edges, setup +0.158 ns, hold +0.080 ns, insertion 2.523 ns, early-to-late skew 0.581 ns.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first / before detailed routing
     - setup, slow (ns)
     - hold, fast (ns)
     - clock tree, and what limited or failed
   * - r17
     - clusters set down after the placement repairs and legalized; spare flip-flops on the clock
       port's net; tie cells at the end of each cluster
     - 28 / 30
     - +0.115
     - +0.078
     - insertion 2.944 ns, skew 0.596 ns, clock-path slew 0.513 ns at ``clkbuf_leaf_23_core_clk/A``
       (limit 0.5): the tree was 0.3 ns later than without the spare flip-flops on the same
       placement (1.81 to 2.09 ns against 2.09 to 2.46 ns at the tree stage), since the port's net
       then reached the gated engine zone, up to 630 um from any ungated register
   * - r18
     - spare flip-flops on the clock net of the nearest register; clusters 50 um from the SRAM
       keep-outs
     - 36 / 33
     - not reached
     - not reached
     - tree 2.02 to 2.24 ns; a cluster 78 um west of bank 2's keep-out corner, where 7 edges
       overflowed that release 1.1 did not have; stopped in the ECO stage when a second run was
       started in the same folder
   * - r19
     - clusters 130 um from the keep-outs' corners (127 clusters); tie cells in the row of the
       inputs they tie
     - 48 / 50
     - +0.160
     - +0.087
     - tree 1.96 to 2.18 ns; overflow in the column gap (clock trunk nets of the table slices'
       gated trees); the whole sign-off on it (not a release, views not rebuilt) passed 31 checks
   * - r20
     - placement goes on from the cells' places with the clusters fixed in them
       (``SPARE_INCREMENTAL_PLACE``)
     - 23 / 88
     - +0.121
     - +0.090
     - insertion 2.402 ns, skew 0.567 ns; the repairs' incremental route stopped with 88 edges,
       77 of them in the column gap
   * - r21
     - up to three incremental routes with no change after the repairs (``ROUTE_CLEANUP_PASSES``)
     - 23 / 29
     - +0.173
     - +0.088
     - clean-up 88 -> 34 -> 31 -> 29 edges; skew 0.652 ns, over the limit: a drain flop in C2 whose
       clock branch runs from C3 through the column gap, and the slice 4 capture flops in C4
   * - r22
     - control: release 1.1's clock tree database (r15) routed by the route stage of r21
     - 17 / 24
     - not run
     - not run
     - the clean-up pass found nothing to gain (22 -> 23 by the route report's count)
   * - r23
     - r21 with the ECO stage's late bound at 0.30 ns
     - 23 / 29
     - +0.173
     - +0.088
     - skew 0.634 ns: the late drain flop's branch is driven by inverters, which the late-branch
       step did not size
   * - r24
     - r23 with inverters sized in the late-branch step too
     - 23 / 29
     - +0.173
     - +0.077
     - skew 0.651 ns: the branches sped up, and with them the earliest pins
   * - r25
     - r24 with the late bound back at 0.35 ns
     - 23 / 29
     - +0.173
     - +0.088
     - skew 0.625 ns
   * - **r26**
     - tree skew bound 0.25 ns (``CTS_MAX_SKEW``), late bound 0.30 ns with inverters
       (commit 72b6fcf)
     - **16 / 38**
     - **+0.150**
     - **+0.066**
     - insertion 2.350 ns, skew 0.304 ns over late arrivals and 0.563 ns early to late; clock-path
       slew 0.364 ns at most

What the changes fixed, at their causes
=======================================

- **Spare flip-flops on the clock tree** (r17, r18). On the clock port's net the 254 spare
  flip-flops took the ungated part of the tree into the gated engine zone, where no ungated
  register had been within 400 to 630 um, and the whole tree came out about 0.3 ns later: the tree
  stage read 2.09 to 2.46 ns against 1.81 to 2.09 ns with their clock pins taken off on the same
  placement. Each now takes the clock net of the register nearest its cluster, before the tree is
  built, so it joins its neighbours' branch: 1.96 to 2.18 ns in r19. Tying them off instead would
  leave unclocked register pins, which the sign-off's constraints check does not accept.
- **Clusters at the SRAM corners** (r17, r18). With a cluster 78 um west of the keep-out corner
  below bank 2, the first global route overflowed 7 gcell edges along that corner that release
  1.1 did not have. Clusters now keep 50 um from the keep-outs and channels and 130 um from the
  keep-outs' corners (127 clusters from 136).
- **Tie nets across the rows** (r17, r18). The tie cells sat at the end of the cluster, so every
  tie net ran over all three rows. Each row now has its own tie cells in the middle of the inputs
  they tie.
- **Placement round the clusters** (r19 against r20). Set down after global placement and only
  legalized in, the clusters pushed the cells round them aside into space that the
  routability-driven placer had left for wires; the first global route overflowed 48 edges. With
  the clusters fixed first and placement going on from the cells' places, the placer makes room
  round them: 23 edges in r20, 16 in r26 (release 1.1: 17).
- **The repairs' incremental route** (r20, r21). The repairs on the global routes end in an
  incremental route that reroutes round the congestion for a fixed number of passes; in r20 it
  stopped at 88 edges, 77 of them in the column gap. Up to three more incremental routes with no
  change take up those passes while they gain: 88 -> 29 edges in r21; in r26 41 -> 39 -> 38 (the
  second pass gained nothing more and ended the clean-up). The same route stage on release 1.1's
  clock tree database (control run r22) left 24 edges, as release 1.1 did.
- **Clock skew** (r21 to r26). After the clean-up passes, the clock trunk nets of the gated trees
  that cross the column gap were routed longer, and the skew from the earliest early to the latest
  late arrival read 0.652 ns against the 0.6 ns limit: a drain flop in C2 fed from C3 through the
  gap, and the slice 4 capture flops in C4, were late. The ECO stage's late-branch step did not
  size inverters, which drive the tree's leaves (r23); with them sized too, the earliest pins came
  earlier as well (r24, r25). Bounding the tree itself to 0.25 ns of skew (from 0.3) built a tree
  0.1 ns shorter with 0.563 ns early to late (r26).

r26, the final layout
=====================

Commit 72b6fcf (views 416fe14). ``make THREADS=8 eco gds views``; rebuilt at eight threads it is
byte-identical (the ECO stage's DEF and the views compared).

- Placement: 115,431 instances, 2,794 of them spare and tie cells of the 127 clusters, so 112,637
  without them (release 1.1: 112,308); starting utilization with the padding counted 66.0% from the
  frozen netlist, 66.7% with the spare cells (41,016 um2 of cells and 1,383 um2 of padding on a
  core of 5.965 mm2). The placed design reads 0.685 in the floorplan check (limit 0.71). 888 SRAM
  capture flops at their pins. 14,800 scan flops on 16 chains (972, 973 and 219 long, as in 1.1),
  254 spare flip-flops on none.
- Clock tree: 14,849 core clock pins (14,595 in 1.1 and the 254 spare flip-flops). Own clock
  report, every corner and mode passes: slow, max RC: insertion 2.350 ns, skew 0.304 ns over late
  arrivals and 0.563 ns from the earliest early to the latest late (limit 0.6); typical 1.566 ns,
  0.262 / 0.435 ns; fast, min RC: 1.107 ns, 0.247 / 0.369 ns; clock-path slew 0.364 ns at most
  (slow), 0 of 20,576 tree pins over 0.5 ns.
- Routing: first global route 16 gcell edges over the adjusted capacity by 16 tracks (release
  1.1: 17 by 17); after the repairs (3,690 setup and 1,014 hold buffers, 16,211 cells resized) 41
  edges, and 38 by 39 tracks after the clean-up passes, from which detailed routing started
  (release 1.1: 24 by 25). 0 router violations, 6,308,907 um of signal wire; route check setup
  +0.199 ns, hold +0.100 ns on the first extraction.
- ECO stage: 1,265 cells added, 141 resized, 3 removed, 2,386 nets routed again, 0 router
  violations; 125,082 instances besides fill, 122,288 without the spare clusters (1.1: 121,434).
- Timing on the final extraction: slow setup +0.150 ns, hold +0.130 ns; typical +2.423 / +0.132;
  fast +3.038 / +0.066 ns. No slew, capacitance or fanout violation at any corner.
- Core reset tree: 16 cells deep, latest arrival 5.922 ns at slow, recovery +3.511 ns, removal
  +0.457 ns at fast.
- Hand-off report: all four items pass; every hand-off and clock case caught.
- Spare reach (``make spare-reach``): every cluster holds every kind; outside C2 and C3 the
  farthest cell is 286 um from the nearest spare of its kind (an XNOR2, from the port buffer of
  ``ahb_hwrite`` on the south edge; bound 300 um), in C2 and C3 676 um (bound 700 um). The broken
  case without cluster c000 fails on the missing kinds, and with the cluster out of the table too,
  on a cell 327 um from its nearest inverter.
- Path groups (``runs/r26_path_groups.rst``): setup is limited between units (+0.150 ns, the
  drain's read buffer to engine 0, with 0.533 ns of clock skew on the path), then within the
  candidate accumulator (+0.204 ns), map and link (+0.229 ns) and the SRAM read group (+0.172 ns,
  no cell on the path); hold by a scan link in the drain in C2 (+0.066 ns) and the SRAM inputs
  (+0.086 ns).

Overflow left
=============

The spare clusters add no overflow to the first global route (16 edges against 17). Detailed
routing starts from 38 edges against release 1.1's 24, each by one or two tracks with free tracks
on the layer:

- 31 in the column gap between the two SRAM columns, in the macro rows R3 to R6 (x 1,116 to
  1,145 um, y 1,022 to 1,058 and 1,353 to 1,404 um): vertical, Metal4 demand of the clock trunk
  nets of the table slices' and the drain's gated trees, which cross from C2 to C3 there
  (``clknet_0__000954_`` and its like), and of the nets that join the two channels;
- 6 at the corner below bank 2 at the west end of R2 (x 274 to 324 um, y 518 to 526 um), where the
  nearest cluster is 151 um away and the cell area within 90 x 56 um is that of release 1.1 (0.54
  against 0.56 of the area): demand of wires passing the corner;
- 1 at the west edge (86, 605 um), 62 um from cluster c025.

None lies in a cluster's own gcells. What the spares changed is the placement and the tree that
the repairs start from; the same route stage on release 1.1's placement and tree left 24 edges
(r22). The overflow is recorded, not cleared; detailed routing ends with 0 violations.
