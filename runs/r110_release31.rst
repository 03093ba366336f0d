=======================================================
r110 to r121: release 3.1, the mended RTL laid out anew
=======================================================

Release 3.1 mends four defects of release 3.0's RTL (the drain's close queue and read rate,
WINDOWS_DROPPED, STATUS after a write) and makes the die, not the core, 1.5 times as wide as it is
high. The netlist changes in the drain (a three-entry close queue with 64-bit run counts in place of
five entries with 16-bit counts), the accumulation's drop count and the register slave, so the
block was placed and routed again. Every run was at eight threads.

Outline
-------

Release 3.0 sized the core at 1.5 and added 15.12 um on every side, so its die was 1.4923. We first
kept the core and its margins and cut the die's height to 1.5:1 on release 3.0's width, which left
5.28 um above the core (r110). The first global route then had 53 edges over and the route stage
stopped on 44 (54 tracks), nearly all horizontal, in the gcells at the column gap's north end
(x 1,325 to 1,397 um, y 1,836 to 1,908 um), where C4's wires cross the gap and used to run partly
in the north margin.

The die is now the largest 1.5:1 outline on the site grid within the die-area goal, 2,873.76 x
1,915.84 um (5,505,664 um2). With the core centred in it (r111) 14 edges stayed over. Centring moved
the core 4.32 um east of where the spare clusters' table had placed its clusters, so we kept the
south and west margins of every release instead and let the north and east margins take the rest
(10.72 and 24.00 um): 4 edges (r112).

Overflow
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first global route / where detailed routing starts (edges)
     - what it showed
   * - r110
     - die's height cut to 1.5:1, north margin 5.28 um
     - 53 / 44
     - the column gap's north end
   * - r111
     - die at the goal, core centred
     - 3 / 14
     - setup -0.307 ns on the global routes after the repairs
   * - r112
     - core on the south and west margins
     - 5 / 4
     - the column gap's north end and the mouth of C3; C4 asked 72 um tall snaps to the same rows,
       so that trial was r112 again
   * - r113
     - r112 with the 4 edges allowed, through the ECO stage
     - 5 / 4
     - 0 router violations, setup +0.119 ns, hold +0.068 ns
   * - r114, r115
     - placer's routability target 0.85 (r115 through the ECO stage)
     - 4 / 3
     - the gap cleared; C1 under bank 2; setup +0.061 ns, hold +0.093 ns
   * - r116
     - routability target 0.8
     - 2 / 2
     - C3's pin strip under A3 and the gcell over R7's north edge; setup +0.123 ns on the global
       routes
   * - r117
     - routability target 0.75
     - 7
     - dropped
   * - r118
     - r116 with the 2 edges allowed, through the ECO stage
     - 2 / 2
     - setup +0.181 ns, hold +0.088 ns, but clock spread 0.604 ns (limit 0.6) and six ungated
       spare flip-flops 209 to 317 um from an ungated register (bound 200 um)
   * - r119
     - placement without spares, for the spare plan
     - not routed
     - 128 clusters, 17 of them ungated
   * - r120
     - r118 with the new spare table
     - 3 / 3
     - clock insertion 3.640 ns (limit 3.0), spread 0.650 ns
   * - r121
     - r120 with the tree builder's wire bound at 1,200 um, 4 edges allowed
     - 3 / 4
     - the release layout, below

The placer's routability target sets how far it spreads cells where its own estimate of routing
demand runs high. At 0.9 it piled the accumulation's slices against the column gap's north end and
the mouth of C3; at 0.8 those edges clear. Lower still (0.75) the placer spreads cells into the
channels' pin strips and more edges come back. The edges left are each one track over, at places
that release 3.0's runs also found near capacity (C1 under bank 2's pins, the mouth of C3, the
north-west corner of the segment path), and the router ends each layout with no violation.

Spare table and clock tree
--------------------------

The spare table was release 3.0's, planned on run r40, whose drain region was 8.64 um narrower. On
r118 the table's ungated clusters c002, c078 and c083 stood 209 to 317 um from the nearest ungated
register, against the check's 200 um, and the clock spread read 0.604 ns. Aiming the ECO stage's
late-branch repair lower (0.28 ns in place of 0.30) made it 0.689 ns, so that was dropped. We
planned the table anew on a placement of release 3.1's floorplan without spares (r119), as the
flow intends.

With the new table the tree builder made a deeper tree, 13 buffers from the pin to the segment
path with buf_2 and buf_4 cells on the trunk, and the routed insertion read 3.640 ns (r120). With
its wire bound at 1,200 um in place of 800 um the trunk takes fewer, stronger stages: 2.674 ns of
insertion and 0.558 ns early to late at the slow corner, with the worst clock-path slew at 0.375 ns
(r121). The placement is r120's, so the overflow is a new draw of the routes only.

The release layout
------------------

.. code-block:: text

   router violations  0
   first global route overflow 3 edges by 3 tracks over the adjusted capacity
   global route overflow 4 edges by 4 tracks over the adjusted capacity
   PASS  insertion delay: 2.674 ns latest (limit 3.000) ... 2.116 ns earliest, over 14919 pins
   PASS  skew: 0.302 ns over late arrivals, 0.558 ns from earliest early to latest late (limit 0.600)
   spare reach: PASS, 1 listed in signoff/pending, 128 clusters of 128 planned

.. list-table::
   :header-rows: 1

   * - figure (flow, after the ECO stage)
     - r78 (release 3.0)
     - r121 (release 3.1)
   * - die
     - 2,865.60 x 1,920.24 um, aspect 1.4923
     - 2,873.76 x 1,915.84 um, aspect 1.5000
   * - overflow where detailed routing starts
     - 0
     - 4 edges, 1 track each (pending)
   * - setup, slow, max RC / hold, fast, min RC
     - +0.145 / +0.072 ns
     - +0.153 / +0.085 ns
   * - clock insertion, spread early to late (slow)
     - 2.866 ns, 0.572 ns
     - 2.674 ns, 0.558 ns
   * - core reset tree, latest path
     - 21 cells, 4.238 ns after the select
     - 16 cells, 3.373 ns after the select
   * - spare clusters, ungated
     - 126, 17
     - 128, 17

Two misses stand in ``signoff/pending``: the four edges over where detailed routing starts, and
one ungated spare flip-flop, spare_c066_dff_0, 207 um from the nearest ungated register (bound
200 um). Cluster c066 was planned within 150 um of one of the segment path's ungated registers on
r119, and the placement with spares moved them. ``make spare-reach`` reads the pending row and
fails on any miss that it does not name.

The close queue's assertion (a push into a full queue) was seen to fail: on a copy of the RTL with
two queue entries the bench's limits and backpressure runs stopped with "refit_drain: close record
pushed into a full queue".

The metal-only change stage was tried again on r121 with a new trial list, since release 3.0's
named cells of its own layout (runs t11 and t12): a NOR2 of refit engine 1 cloned onto a spare 43
um away and a spare buffer in front of the fabric clock's least-hold register, 13 commands, 8 nets
routed again, 0 cells changed, and SIGNOFF PASS with the frozen check (9 nets rerouted).
