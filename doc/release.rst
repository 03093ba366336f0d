====================================
Moonbow-CSL releases
====================================

Release 3.1
===========

Release 3.1 of ``csl`` mends four defects of release 3.0's RTL and its outline, and is laid out
anew for them. The function is otherwise release 3.0's, and so are the ID (0x43534C32), the locked
limits, library revision 0.1.4, the repair margins and the pins' edges and order. The die, the places of
142 of the 238 pins along their edges (the segment, track, scan, core clock and reset pins), the
timing models and the scan chains' order change, and the chip takes a new abstract. It is commit
4ff9c2b on main (layout r121); later commits add the metal-only trial, records and documents.

What changed and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - release 3.0
     - release 3.1
   * - drain close queue
     - five entries, each a window and a run of dropped windows in a 16-bit count; a record was
       taken with no check for a free slot, so one-segment windows closing a few clocks apart could
       overwrite the head record (windows lost or reordered, then a busy marker every clock)
     - three entries, each a window and the run of dropped windows after it in a 64-bit count;
       three are enough because only the head frees its table, and an assertion fails on a push
       into a full queue
   * - drain read-ahead buffer
     - ``ENGINES`` entries, so with 2 or 3 engines skipped entries were read at the engines' pace
       and back-to-back windows were dropped busy
     - max(``ENGINES``, 4) entries, one read a clock while entries are skipped; unchanged for the
       five-engine block
   * - WINDOWS_DROPPED
     - busy drops only
     - busy and resync drops
   * - STATUS[0] in the beat after a configuration write
     - 0
     - 1
   * - die
     - 2,865.60 x 1,920.24 um, aspect 1.4923 (core 1.5 with equal margins)
     - 2,873.76 x 1,915.84 um, aspect 1.5000, the largest 1.5:1 die within the goal; north and
       east margins 10.72 and 24.00 um

Each defect has a test in the bench that fails on release 3.0's RTL (commit e7172f6) and passes on
release 3.1's: the backpressure run (140,000 windows behind a stopped stream, and fifteen windows
with the stream stopped), the limits run (bursts of thirty windows, and forty after a core
reset), the ahb run (STATUS behind a write to each configuration register, WINDOWS_DROPPED after
resync drops) and ``make bench-two-engines`` for the two-engine build (``doc/design_review.rst``,
rows D1 to D5). The gate proof's reference, release 1.3's RTL, takes the same mends of the drain
and the dropped count by a patch.

The layout took twelve runs (r110 to r121). With release 3.0's placement settings the new netlist
and outline left 4 gcell edges over where detailed routing starts; the placer's routability target
went from 0.9 to 0.8. The spare table was planned anew on release 3.1's floorplan, and the tree
builder's wire bound went from 800 to 1,200 um, after the new table's tree read 3.640 ns of
insertion. Detailed routing starts from 4 edges over, one track each, and ends with no violation.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 3.0 (s21, r78)
     - 3.1 (s23, r121)
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks; release run s22, 31 checks
     - SIGNOFF PASS, 30 checks
   * - die
     - 2,865.60 x 1,920.24 um, 5,502,643 um2, aspect 1.4923
     - 2,873.76 x 1,915.84 um, 5,505,664 um2, aspect 1.5000 (goal 5,506,302)
   * - synthesized cells
     - 100,730
     - 101,012
   * - cell area (sign-off)
     - 2.0227 mm2
     - 1.9997 mm2
   * - power on the workload, typical
     - 137.51 mW
     - 135.52 mW (goal 142.8 mW)
   * - setup slack, slow, max RC
     - +0.1458 ns
     - +0.1551 ns
   * - hold slack, every corner and mode
     - +0.0719 ns (fast, min RC)
     - +0.0845 ns (fast, min RC)
   * - core clock insertion, spread early to late, slow, max RC (own clock report)
     - 2.866 ns, 0.572 ns
     - 2.674 ns, 0.558 ns
   * - core reset tree, latest path
     - 21 cells, 4.238 ns after the select, recovery +1.332 ns
     - 16 cells, 3.373 ns, recovery +2.276 ns
   * - static IR drop VDD / VSS, assumed chip grid
     - 0.162% / 0.241%
     - 0.184% / 0.192%
   * - current density, worst piece against its limit
     - 0.244
     - 0.194
   * - overflow where detailed routing starts
     - 0 (target met)
     - 4 gcell edges, one track each (target 0, pending)
   * - spare clusters, ungated
     - 126, 17 (planned on r40)
     - 128, 17 (planned on r119); one ungated flip-flop 207 um from an ungated register (bound
       200 um, pending)
   * - coverage lines / branches, mutants all / control
     - 99.7% / 99.5%, 26 of 30 / 19 of 20
     - 99.7% / 99.6%, 26 of 30 / 19 of 20, the same survivors
   * - router violations, antennas, DRC (main rules), LVS
     - 0, clean, 0 markers, clean
     - 0, clean, 0 markers, clean
   * - DRC with the kit's full deck (run of its own)
     - 862 rules, 0 markers (run d06)
     - 862 rules, 0 markers (run d07)
   * - metal-only trial change, frozen check
     - SIGNOFF PASS, 30 checks; frozen 12 of 12, 0 cells changed, 8 nets rerouted (run t10)
     - SIGNOFF PASS, 30 checks; frozen 12 of 12, 0 cells changed, 9 nets rerouted (run t12)


What stays open in 3.1
----------------------

- Detailed routing starts from 4 gcell edges over the global router's adjusted capacity, one track
  each, where release 3.0 started from none (``signoff/pending``). Placements of the new netlist
  left 2 to 14 (runs r111 to r121).
- One ungated spare flip-flop, spare_c066_dff_0, lies 207 um from the nearest ungated register,
  against the spare check's 200 um (``signoff/pending``).
- Everything listed open for 3.0 that belongs to the method stays open.

How to rebuild 3.1
------------------

``make signoff`` on a clean checkout of the release commit, with ``build/`` empty, rebuilds the
layout and views, runs the sign-off with the release bars and every own check, the bench's
two-engine case among them. On a clean checkout of 4ff9c2b (run s24) it took 64 minutes of wall
time on 15 cores, beside a CI run and another sign-off: the route and ECO stages' DEF files came
out byte for byte as run r121's, the sign-off said SIGNOFF PASS with the release bars (31 checks:
lock passed, both die-area goals and the power goal met, every recorded figure matched, 16 of 16),
and every own script and broken case passed. Release 3.0 rebuilds from its commit 72e11f3 beside a lock folder
that holds only its own limits, bench and model (run k02), and its views are kept in
``views/release_3.0/``.

Release 3.0
===========

Release 3.0 of ``csl`` is release 2.0's block on a 10% smaller die, placed along its data flow.
The block's area is die cost on every chip of the detector. The function, RTL, netlist, bench,
register map and ID (0x43534C32), library revision 0.1.4, locked limits, margins and power goal are
release 2.0's. The outline, the pins' places, the timing models and the scan chains' order change,
and the chip takes a new abstract. It is commit 72e11f3 on main (layout r78); later commits add records
and documents. The first 3.0 submission, commit be5470c (layout r45), had the same
die, pins, placement and clock tree, but started detailed routing from one gcell edge over
capacity. Its views differ from the release's in the timing models' figures and the abstract's
antenna figures only.

What changed and why
--------------------

The die is 2,865.60 x 1,920.24 um, 5,502,643 um2 against release 2.0's 6,118,113 um2 (89.9%,
goal at most 5,506,302 um2 in ``signoff/csl.toml``). The floorplan script derives the core from the
netlist at a starting utilization of 0.74, padding counted, where releases 1.0 to 2.0 started at
0.66 (the block specification, "Floorplan", "Release 3.0"). Seven macro rows keep their 1,385 um of
height, so the cut falls on the channels and the side zones. The channel budget came first: C2
and C3 stay at 126 um, since 111 and 96 um overflowed (runs r35 to r37), C4 at the north edge gets
66 um, the strip under R1 goes, and C1 gets the 217 um that is left. Every unit has a region of
its own along the data flow, and the map and link logic, which no longer fits C1, takes the west
zone's flank of the bank rows beside the segment path. Release 2.0's routed picture had the map
logic 1,500 um from its banks and the engines in pieces round each other; release 3.0 has the map
in C1 and beside bank 0, each slice in its channel, the drain in a column between the tables and
the engines, and each engine in a band of its own (pictures below).

The SRAM clock balance buffers stand 30 um off the macros' pin edges, outside the pin strips where
release 2.0's last overflow was. Detailed routing starts from no gcell edge over capacity, against
release 2.0's five: after the repairs the route stage lays the global routes anew and keeps them
where fewer edges stay over, and the ECO stage aims setup 0.2 ns high and repairs the limits again
on its rerouted wires (the block specification, "Floorplan", "Release 3.0", "Routing"; runs r52 to r78). The clock tree is built to a skew bound of 0.15 ns with sink clusters
of at most 150 um, since most of the ungated tree's sinks are clock gates spread over the die.

.. figure:: routed_release_2.0.png
   :alt: release 2.0's routed block by unit

   Release 2.0, layout r34 (3,019.68 x 2,026.08 um)

.. figure:: routed.png
   :alt: release 3.0's routed block by unit

   Release 3.0, layout r78 (2,865.60 x 1,920.24 um)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 2.0 (s15, r34)
     - 3.0, first layout (s19, r45)
     - 3.0 (s21, r78)
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks; release run s16, 31 checks
     - SIGNOFF PASS, 30 checks; release run s20, 31 checks
     - SIGNOFF PASS, 30 checks; release run s22, 31 checks
   * - die
     - 3,019.68 x 2,026.08 um, 6,118,113 um2
     - 2,865.60 x 1,920.24 um, 5,502,643 um2 (goal 5,506,302)
     - the same
   * - starting utilization, padding counted
     - 0.665
     - 0.740
     - 0.740
   * - cell area (sign-off)
     - 1.99963 mm2
     - 2.0039 mm2
     - 2.0227 mm2
   * - power on the workload, typical
     - 135.83 mW
     - 137.28 mW (goal 142.8 mW; run p03)
     - 137.51 mW (run p04)
   * - setup slack, slow, max RC
     - +0.1797 ns
     - +0.1616 ns
     - +0.1458 ns
   * - hold slack, every corner and mode
     - +0.0790 ns (fast, min RC)
     - +0.0717 ns (fast, min RC)
     - +0.0719 ns (fast, min RC)
   * - core clock insertion, spread early to late, slow, max RC (own clock report)
     - 2.571 ns, 0.551 ns
     - 2.868 ns, 0.585 ns
     - 2.866 ns, 0.572 ns
   * - static IR drop VDD / VSS, assumed chip grid
     - 0.152% / 0.187%
     - 0.163% / 0.182%
     - 0.162% / 0.241%
   * - current density, worst piece against its limit
     - 0.201
     - 0.240
     - 0.244
   * - overflow where detailed routing starts
     - 5 gcell edges (target 0, pending)
     - 1 gcell edge (target 0, pending)
     - 0 (target met)
   * - unit regions, share of each unit's netlist cells inside
     - no regions
     - 0.991 to 1.000 (unit report of r45)
     - the same placement
   * - coverage lines / branches, mutants all / control
     - 99.7% / 99.5%, 26 of 30 / 19 of 20
     - 99.7% / 99.5%, 26 of 30 / 19 of 20
     - 99.7% / 99.5%, 26 of 30 / 19 of 20
   * - router violations, antennas, DRC (main rules), LVS
     - 0, clean, 0 markers, clean
     - 0, clean, 0 markers, clean
     - 0, clean, 0 markers, clean
   * - DRC with the kit's full deck (run of its own)
     - 862 rules, 0 markers (run d04)
     - 862 rules, 0 markers (run d05)
     - 862 rules, 0 markers (run d06)
   * - metal-only trial change, frozen check
     - SIGNOFF PASS, 30 checks (run t06)
     - SIGNOFF PASS, 30 checks; frozen 12 of 12, 0 cells changed, 9 nets rerouted (run t08)
     - SIGNOFF PASS, 30 checks; frozen 12 of 12, 0 cells changed, 8 nets rerouted (run t10)

What stays open in 3.0
----------------------

- Detailed routing starts from no gcell edge over capacity, but 987 edges are at their capacity
  and 3,614 at 90% of it or more (``make congestion-margin`` on r78). A change of netlist or
  placement can bring an edge back, and the route stage then stops. The new global route after the repairs is one draw
  of the router, not a margin.
- The new global route cost setup, which the ECO stage won back with a 0.2 ns margin. That took
  0.9% more cell area and 0.23 mW more power than r45 (runs s21 and p04).
- Sizing recovery after closure took 1.4% of cell area by smaller registers, but moved the clock
  spread to 0.607 ns, over the 0.6 ns limit (run r49), and with the registers kept it found nothing
  (run r51). The release layout has none, and its cell area is 1.2% over release 2.0's.
- The plan's ungated spare flip-flops reach every register within 1,000 um but one of the
  accumulation's, at 1,042 um on r78; the check's bound of 1,100 um holds.
- The channel budget's model sends 338 nets up the column gap against 201 tracks; the router
  spread them and no gap edge overflowed, so the model is coarser than the routes there.
- Everything listed open for 2.0 that belongs to the method stays open (mutant survivors, assumed
  chip grid, 105 C current-density limits, no glitch power, crosstalk by the router's repair,
  timing models without -through and -to exceptions).

How to rebuild 3.0
------------------

``make signoff`` on a clean checkout of the release commit, with ``build/`` empty, rebuilds the
layout and views, runs the sign-off with the release bars and every own check, among them the
equivalence of both netlists, the gate proof of the six gated units and its case, the hold
assertion's case, the scan shift through 16 chains, the four-state reset, the hand-off and clock
reports, the floorplan check's cases, the channel budget and its cases, current density, spare
reach and the abstract's pins. On a clean checkout of 72e11f3 (run s22) it took 46 minutes of
wall time on 15 cores, 18 of them beside a CI run: the route and ECO stages' DEF files came out
byte for byte as run r78's, the sign-off said SIGNOFF PASS with the release bars (31 checks: lock
passed, both die-area goals and the power goal met, every recorded figure matched, 16 of 16), and
every own script and broken case passed, current density at 0.244 of the limit among them. On the
first 3.0 layout, commit be5470c (run s20), it took 62 minutes and rebuilt r45 byte for byte. Release 2.0 rebuilds from its commit 6c489be the same way, beside the unchanged
lock.

Release 2.0
===========

Release 2.0 of ``csl`` is a new set of base layers for release 1.3's function, made to draw less
power: the chip sits on the detector, where its power is heat inside the chamber. The function,
register map and ID (0x43534C32) are release 1.3's, and the outline, pins and pin order, locked
limits, targets, library revision 0.1.4 and margins are those of releases 1.2 and 1.3. It draws
135.83 mW on the workload at the typical corner against release 1.3's 158.74 mW, 14.4% less (goal
142.8 mW). It is commit 6c489be on main; later commits add records and documents.

What changed and why
--------------------

Release 1.3's change, kept as patches up to then, is folded into the RTL, model and bench, whose
bench and model are locked as release 1.3's. The power breakdown of release 1.3 (run p01) found
39.4 mW on register clock pins, 24.3 mW of it on registers clocked every cycle that change in
under a fifth of the cycles, and no clock gate at all in the map and link unit, whose 2,048 flags
alone took 10.5 mW. So the main measure is clock gating (the block specification, "Power" and
"Clock gates"): 92 gates in front of 5,774 flip-flops of six units, each register keeping its
release 1.3 next-state logic and only its clock changed. Each gate has a hold assertion in its
unit that every bench run evaluates, and ``make gate-proof`` proves each gated unit equal to
release 1.3's RTL with the gates taken as load enables.

The base layers were made again (runs r27 to r34): the column gap between the SRAM columns widened
from 40 to 80 um, C2 and C3 30 um taller, no cells in the gap's mouths, the die and pins taken from
release 1.3's abstract, the spare clusters planned again on release 2.0's placement with their
flip-flops on the free-running clock only next to ungated registers, and a new clock tree, routing
and ECO stage on them.

.. table:: Measures, predicted and measured (runs p01 and p02)

   ========================================== ============= ==========================================
   measure                                    predicted     measured
   ========================================== ============= ==========================================
   clock gates on enable-loaded registers     18 to 22 mW   24.6 mW: register clock pins 39.44 to
                                                            17.88 mW, clock tree 15.26 to 12.22 mW
   spare flip-flops on the free-running clock 0.3 mW        0.19 mW
   only near ungated registers
   wider gap, taller channels                 none          +1.7 mW: combinational and register data,
                                                            with 4% more signal wire (6.29 to 6.53 m)
   SRAM measures                              none planned  none: every counted access serves a segment
   ========================================== ============= ==========================================

.. table:: Power by kind, the same script on the sign-off runs of both releases (mW)

   ================================ ======= =======
   kind                             1.3     2.0
                                    (s12)   (s15)
   ================================ ======= =======
   register clock pins, ungated     31.10   2.95
   register clock pins, gated       8.34    14.93
   clock tree                       15.26   12.22
   register data                    10.44   10.71
   combinational                    27.74   29.16
   SRAM                             65.86   65.86
   total                            158.74  135.83
   ================================ ======= =======

By unit, the map and link unit fell from 40.77 to 28.18 mW, the fit from 18.03 to 15.43 mW, the
drain from 3.73 to 1.96 mW and the clock tree from 15.04 to 11.71 mW (run p02).

What the chip sees change
-------------------------

Pins, their order and the outline do not change (``make lef-pins``: 238 signal pins and the size
equal to release 1.3's abstract). The supply pins lose the four pieces of the extra VDD strap that
release 1.3 had in the 40 um gap. The timing models change with the new clock tree: ``core_clk``
arrives about 0.22 ns later (latest 2.571 ns at slow, max RC, against 2.350 ns). The scan chains
are stitched anew (five chains of 973 flops, ten of 972, one of 219), so earlier patterns do not
fit. The integration notes give each of these.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.3 (s12, m02)
     - 2.0 (s15, r34)
   * - sign-off verdict
     - SIGNOFF PASS, 31 checks; release run s13
     - SIGNOFF PASS, 30 checks; release run s16, 31 checks
   * - power on the workload, typical
     - 158.74 mW
     - 135.83 mW (goal 142.8 mW)
   * - setup slack, slow, max RC
     - +0.1551 ns (drain to engine 0)
     - +0.1797 ns (map bank 3's read data into its capture register)
   * - hold slack, every corner and mode
     - +0.0658 ns
     - +0.0790 ns (fast, min RC)
   * - core clock insertion and skew, slow, max RC (own clock report)
     - 2.350 ns, 0.304 / 0.563 ns
     - 2.571 ns, 0.291 / 0.551 ns
   * - clock gates, registers
     - 62 gates, 14,804 registers
     - 154 gates, 14,804 registers
   * - static IR drop VDD / VSS, assumed chip grid
     - 0.126% / 0.152%
     - 0.152% / 0.187%
   * - overflow where detailed routing starts
     - 38 gcell edges (1.2's base layers)
     - 5 gcell edges, all in SRAM pin strips (target 0, pending)
   * - coverage of lines / branches, mutants all / control
     - 99.6% / 99.5%, 28 of 30 / 18 of 20
     - 99.7% / 99.5%, 26 of 30 / 19 of 20
   * - router violations, antennas, DRC (main rules), LVS
     - 0, clean, 0 markers, clean
     - 0, clean, 0 markers, clean
   * - DRC with the kit's full deck, extra rules included (run of its own)
     - not run on the 1.3 layout
     - 862 rules, 0 markers (run d04 on r34, 64 minutes at three jobs, after the release)

What stays open in 2.0
----------------------

- Detailed routing starts from 5 gcell edges over the global router's adjusted capacity, each by
  one track, in the pin strips of the table SRAMs where clock tree nets meet the macros' pin edge
  (``signoff/pending``, ``route_overflow``). Release 1.2 started from 38; the gap and channels no
  longer overflow, but none of six changes brought the pin strips to zero (run r27 record).
  Detailed routing ends with 0 violations.
- The sign-off's mutant draw has four survivors. Two fall on lines that release 2.0 changed or
  moved: the test enable of the clock gates stuck at the scan enable's 0 (``rtl/csl.sv``), which
  only keeps gates open in shift and is not observable at the ports in functional operation; and
  the flag clear of a map group inverted (``rtl/map_link.sv``), which a test would catch only with
  a bin read exactly eight windows after its last write (same window tag) and none between. A
  better test needs a new locked bench.
- The channel bound of spare reach is 750 um, up from 700, since C2 and C3 are 30 um taller; the
  worst cell is at 701 um.
- The clock and reset pins keep their places, so the west zone could not be widened; the
  engines still lie in pieces in the east zone and the map and link logic reaches the south-east
  corner, as in release 1.2. Unit regions along the data flow (planned measure 4) were not needed
  for the goal and were not made.
- The core reset tree reaches 2,553 pins up to 21 cells deep (release 1.3: 16); recovery keeps
  +2.06 ns at slow.
- The full DRC deck was not run before the release. It ran afterwards on the released layout r34
  (run d04): 862 rules, 0 markers, the SRAMs' insides not checked and density not run.
- Everything else listed open for 1.2 and 1.3 that belongs to the method (assumed chip grid, IR
  and current density at 105 C limits, no glitch power, crosstalk judged by the router's repair,
  timing models without -through and -to exceptions) stays open.

How to rebuild 2.0
------------------

From a clean checkout of the release commit, with the sign-off command, the tools of
``tools/README.rst`` and the IHP SG13G2 PDK in ``$PDK_ROOT``: ``make signoff``. It rebuilds the layout and the views, runs the sign-off with the release bars
and then every own script and broken case. On a clean checkout of 6c489be (run s16) it took 40
minutes of wall time on 15 cores, beside a CI run for its first 18 minutes and a sign-off of the
trial change: the route and ECO stages' DEF files came out byte for byte as run r34's, the
sign-off said SIGNOFF PASS with the release bars (31 checks: lock passed, every recorded figure
matched, 16 of 16), and every own script and broken case passed, among them the equivalence of
both netlists, the gate proof of the six gated units and its case, the hold assertion's case,
the scan shift through 16 chains and 14,804 flops, the four-state reset, the hand-off and clock
reports, current density (0.201 of the limit), spare reach and the abstract's pins.

Releases 1.0 to 1.3 are rebuilt from their own commits in the same way, in a checkout with no lock
folder beside it, or beside one that holds only that release's own ``signoff/csl.limits.toml``:
their bench is release 1.2's, which release 2.0's lock does not match (run k01).

Release 1.3
===========

Release 1.3 of ``csl`` is release 1.2's block with one functional change, made on the metal and
via layers alone: bit 43 of the marker word flags a window whose table filled, and the ID register
reads 0x43534C32. Every cell of release 1.2, fill included, stays where it was, and only Metal1
to Metal5 and Via1 to Via4 differ. It is commit b8772b9 on main. Commits after it on main add
records and documents, and the comparison of the change's reference netlist with release 1.2's
(``make eco-diff``, run n01, commit 40d102e), which ``make signoff`` and CI run from then on; the
release run s13 did not include it.

The change and its reason
-------------------------

A segment dropped for a full table was only counted (TABLE_FULL), so the receiver of the track
stream could not tell which window had lost it, and could not mark that window's tracks as
possibly incomplete. Bit 43 of a window's marker word is now 1 when the window's table reached 512
candidates, and 0 otherwise and for a window dropped whole; every other field keeps its place and
meaning (block specification, "Track stream"). The drop reason's unused code 3 would have been
read as a window dropped whole by the drain and by any receiver, so the flag has a bit of its own.
The ID register reads 0x43534C32 in place of 0x43534C31, so that software tells the two metal
revisions apart (interface document, "Registers").

How the change is kept
----------------------

The frozen design stays as it was released: ``rtl/``, ``model/``, ``tb/``, ``design.json`` and
``signoff/csl.toml`` are release 1.2's, and ``make`` still rebuilds release 1.2's routed database.
The change is four patches and a change list:

- ``eco/table_full_rtl.patch``: the drain hands bit 9 of its head window's candidate count to the
  track stream with the marker record (a bound window's count is at most 512, a dropped window's
  0), the track stream keeps one flag bit with each of its four marker queue entries and puts the
  head entry's bit into bit 43, and ID's low byte is 0x32. Four new registers, no other.
- ``eco/table_full_bench.patch``: the model's marker word and ID, the bench's check of bit 43 on
  every marker of every run, and a twelfth run, ``table_full``, with the directed cases.
- ``eco/table_full_tests.patch``: the ID that the four-state reset simulation expects.
- ``eco/table_full.changes``, generated from release 1.2's layout by
  ``scripts/table_full_changes.py`` (``make eco-changes``), with ``eco/table_full_scan_chains.txt``.

``make eco-source`` applies the patches to a copy in ``build/eco/source``, ``make eco-synth``
synthesizes it with the block's script (the change's reference netlist), ``make eco-diff``
compares that netlist cone by cone with release 1.2's and holds the registers and outputs that
differ to ``eco/table_full_diff.txt`` (the four flag registers added, ``trk_data[43]``,
``skid_data[43]``, ``ahb_hrdata[0]`` and ``ahb_hrdata[1]`` changed, nothing else; run n01),
``make eco-layout``
applies the change list to release 1.2's routed database, and ``make eco-views`` writes the
hand-off views of the changed layout. ``signoff/csl_table_full.toml`` signs it off: the patched
copy's RTL, bench and model, the reference netlist, the changed layout, the frozen check against
release 1.2's routed database (base layers, placement, ports, pins, pin order, outline and clock
tree kept; Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged), goals of 0 cells added,
removed, resized and moved, and faults planted on the changed RTL lines.

Spare cells used
----------------

The four flag registers must be written with their queue entries, whose registers are on the
ungated core clock. Of the spare flip-flops within 400 um of the marker queue only those of
clusters c061 (95 um) and c050 (379 um) are on that clock; the nearer ones of c072, c063, c073,
c071, c060, c062 and c074 are behind the engines' clock gates and would miss writes. The change
takes those four, puts each entry's write enable into its data path with a spare MUX2 or AOI22,
threads each into the scan chain of its nearest chain flop, and moves no clock, reset or scan
enable pin onto another net. 28 spare cells in five clusters:

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
     - what for
   * - c046 (beside the drain)
     - ``buf_2``
     - the drain's full flag toward the marker queue
   * - c061 (95 um from the marker queue)
     - both flip-flops, ``mux2``, ``a22oi``, both ``inv``, both ``nand2``, ``a21oi``, ``buf_2``,
       ``buf_8``
     - flag registers 0 and 1 with their enables, the select of entries 0 and 1, the join, the
       buffers of the selects of entries 2 and 3
   * - c050 (379 um)
     - both flip-flops, ``mux2``, ``a22oi``, both ``inv``, one ``nand2``, ``a21oi``
     - flag registers 2 and 3 with their enables, the select of entries 2 and 3
   * - c072 (113 um)
     - ``nor2``, one ``inv``
     - bit 43 of the track word: the track's bit or the head entry's flag
   * - c000 (beside the AHB read data pins)
     - ``nor2``, both ``nand2``, both ``inv``, ``a21oi``
     - the ID word's decode and read data bits 0 and 1

Left afterwards, block-wide: 247 ``inv``, 249 ``nand2``, 125 ``nor2``, 124 ``a21oi``, 125
``a22oi``, 127 ``o21ai``, 125 ``mux2``, 127 ``xor2``, 127 ``xnor2``, 126 ``buf_8``, 125
``buf_2`` and 250 flip-flops. Within 300 um of the marker queue (clusters c060 to c063, c071 to
c074): 13 ``inv``, 14 ``nand2``, 7 each of ``nor2``, ``a21oi``, ``a22oi``, ``mux2``, ``buf_8`` and
``buf_2``, 8 each of ``o21ai``, ``xor2`` and ``xnor2``, and 14 flip-flops, none of them on the
ungated core clock. Within 300 um of the drain's head logic (c015, c016, c033 to c035, c045 to
c048): 18 each of ``inv``, ``nand2`` and flip-flops, 9 of every other kind but ``buf_2``, of
which 8 are left. Beside the AHB registers (c000): one each of
``a22oi``, ``o21ai``, ``mux2``, ``xor2``, ``xnor2``, ``buf_8`` and ``buf_2``, and two
flip-flops.

Touched paths
-------------

Worst slack through each changed net's driver, on release 1.2's database and on 1.3's, each with
its own extraction (run m02; the full table is in its record). No path missed, so no spare
buffer was needed for timing.

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow, max RC: 1.2 / 1.3
     - hold, fast, min RC: 1.2 / 1.3
   * - track word bit 43 into the output and skid registers
     - +2.282 / +1.767 ns
     - +0.361 / +0.355 ns
   * - the drain's head count bit 9, its own worst path
     - +0.462 / +0.473 ns
     - +0.514 / +0.507 ns
   * - full flag into the flag registers, worst of four
     - new / +1.399 ns
     - new / +0.265 ns
   * - write enables of marker entries 2 and 3
     - +1.601 / +1.110, +1.795 / +1.465 ns
     - +0.394 / +0.480, +0.415 / +0.516 ns
   * - AHB read data bits 0 and 1
     - +8.001 / +7.828, +7.830 / +7.655 ns
     - +0.261 / +0.308, +0.241 / +0.298 ns
   * - scan links around the flag registers, least
     - not reported / +6.637 ns
     - +0.178 / +0.131 ns

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.2 (s10, r26)
     - 1.3 (s12, m02)
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks; release run s11
     - SIGNOFF PASS, 31 checks (frozen among them); release run s13, 33 checks
   * - frozen check against 1.2's routed database
     - not applicable
     - 12 of 12: 0 cells added, removed, resized or moved; 71 nets rerouted
   * - masks changed
     - all (first release with spares)
     - Metal1 to Metal5, Via1 to Via4
   * - registers, scan chains
     - 14,800; chains of 972, 973 and 219
     - 14,804; chains 5, 6 and 7 of 974, 973 and 973
   * - setup slack, slow, max RC
     - +0.1545 ns
     - +0.1551 ns (the same path, drain to engine 0)
   * - hold slack, every corner and mode
     - +0.0658 ns
     - +0.0658 ns (the same scan link in C2)
   * - core clock insertion and skew, slow, max RC (own clock report)
     - 2.350 ns, 0.304 / 0.563 ns
     - 2.350 ns, 0.304 / 0.563 ns
   * - power on the workload, typical
     - 158.7 mW
     - 158.7 mW
   * - static IR drop VDD / VSS, assumed chip grid
     - 0.126% / 0.152%
     - 0.126% / 0.152%
   * - coverage of lines / branches, mutants all / control
     - 99.6% / 99.5%, 28 of 30 / 18 of 20
     - 99.6% / 99.5%, 28 of 30 / 18 of 20
   * - bench runs, on the RTL and by gate-level simulation on both netlists
     - 11
     - 12 (``table_full`` added)
   * - router violations, antennas, DRC (main rules), LVS
     - 0, clean, 0 markers, clean
     - 0, clean, 0 markers, clean

What stays open in 1.3
----------------------

Everything listed as open for 1.2 stays open, since it belongs to the base layers, which a
metal-only revision can't change: detailed routing of release 1.2 starts from global routes 38
gcell edges over the adjusted capacity against 1.1's 24. Beside it:

- No mutant of the sign-off's draw falls on the lines that the RTL patch changed, so the changed
  lines are covered by the bench failing on release 1.2's RTL (run f05) and by five faults
  planted on them, each failing the bench (``[[fault]]`` in ``signoff/csl_table_full.toml``).
- The bench sees only the ports: in the directed cases of queued and waiting markers, which of
  the drain's and the track stream's queues holds a record is inferred from the queue depths, and
  only the word held at the port is checked.
- The marker queue has no spare flip-flop on the ungated core clock left within 400 um, so a later
  change that needs a core-clock register near the track stream would need a longer wire or a
  clock pin moved.
- Three scan chains are longer, so release 1.2's test patterns do not fit release 1.3.

How to rebuild 1.3
------------------

From a clean checkout of b8772b9, with the sign-off command, the tools of ``tools/README.rst``
and the IHP SG13G2 PDK in ``$PDK_ROOT``: ``make signoff``. It rebuilds release 1.2 and signs it
off with ``signoff/csl.toml``, then applies the patches and the change list to the rebuilt layout
and signs off release 1.3 with ``signoff/csl_table_full.toml``, both with the release bars, and
runs every own script of both. On a clean checkout (run s13) it took 79.1 minutes of wall time on
15 cores, the first 22 of them beside a CI run: release 1.2's DEF files came out byte for byte as
run r26's and the changed DEF as run m02's (the GDS files equal but for their date stamps), both
sign-offs said SIGNOFF PASS with the release bars (31 and 33 checks, every recorded figure
matched), and every own script and broken case passed.

Release 1.2
===========

Release 1.2 of ``csl`` is release 1.1's block with spare cells in its base layers, closed again
and signed off, and with a stage that makes a later fix a metal-only change. It is commit df361bb
on main; commits after it on main add records and documents, and correct the layers named by the
metal-only sign-off configuration (commit 1102c93), which the release's own sign-off does not
read.

What changed and why
--------------------

Release 1.1 held no spare cells, so any change after the base masks would have needed a new set of
all masks. A block that goes into a chip tape-out carries spare cells, so that a late fix changes
only metal and via masks.

- Spare cells by a plan (the block specification, "Spare cells"): 127 clusters on a grid of about
  200 um tiles, denser where the logic is dense, none in the channels C2 and C3 between the SRAM
  rows; each with two inverters, two NAND2, a NOR2, an AOI21, an AOI22, an OAI21, a MUX2, an XOR2,
  an XNOR2, a strong buffer (``buf_8``), a ``buf_2`` and two scan flip-flops with reset, and
  seven tie cells; 2,794 cells, 2.4% of the placed instances. Every input tied, outputs open,
  dont_touch and FIRM; the spare flip-flops are sinks of the core clock tree on their neighbours'
  branch, with reset tied inactive, and on no scan chain.
- The placement stage makes them after global placement from committed tables, fixes them, and
  lets placement go on round them. ``make spare-reach`` holds every unit to the plan's bound on
  the distance to the nearest spare of each kind.
- Closure with the spares (runs r17 to r26): spare flip-flops on the nearest register's clock net
  (on the port's net they made the tree 0.3 ns later), clusters clear of the SRAM keep-outs'
  corners, tie cells in the rows of their inputs, placement round the fixed clusters, clean-up
  incremental routes after the repairs, inverters sized in the ECO stage's late-branch step, and
  the tree's skew bound from 0.3 to 0.25 ns.
- A metal-only change stage (``make metal-eco``) with a change-list format, its sign-off
  configuration with the frozen check (``signoff/csl_metal_eco.toml``), and a trial change on the
  release's layout (integration notes, "Spare cells and metal-only changes").

The RTL (frozen at 4a78f36), netlist, constraints, outline, floorplan, pins and their order,
limits, targets and library revision are release 1.1's. The LEF abstract keeps every pin where it
was.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 (s08, r15)
     - 1.2 (s10, r26)
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks; release run s09
     - SIGNOFF PASS, 30 checks; release run s11
   * - placed instances, with / without the spare clusters
     - 112,308 / no spares
     - 115,431 / 112,637
   * - instances routed, besides fill, with / without the spare clusters
     - 121,434 / no spares
     - 125,082 / 122,288
   * - starting utilization, padding counted, frozen netlist / with spares
     - 66.0% / no spares
     - 66.0% / 66.7%
   * - setup slack, slow, max RC
     - +0.1601 ns (SRAM read)
     - +0.1545 ns (drain to engine 0, between units)
   * - hold slack, every corner and mode
     - +0.0801 ns
     - +0.0658 ns
   * - core clock insertion, slow, max RC (own clock report)
     - 2.523 ns
     - 2.350 ns
   * - core clock skew over late / early to late (limit 0.6 ns)
     - 0.332 / 0.581 ns
     - 0.304 / 0.563 ns (the 254 spare flip-flops counted)
   * - worst clock-path slew, slow (limit 0.5 ns)
     - 0.341 ns
     - 0.364 ns
   * - power on the workload, typical
     - 158.1 mW
     - 158.7 mW
   * - static IR drop VDD / VSS, assumed chip grid
     - 0.140% / 0.154%
     - 0.126% / 0.152%
   * - current density, worst ratio
     - 0.141
     - 0.141
   * - overflow, first global route / before detailed routing (gcell edges)
     - 17 / 24
     - 16 / 38
   * - router violations, DRC, LVS
     - 0, 0 markers, clean
     - 0, 0 markers, clean

What stays open in 1.2
----------------------

Everything listed as open for 1.1 below stays open. Beside it:

- Detailed routing starts from global routes 38 gcell edges over the adjusted capacity (1.1: 24),
  by one or two tracks each, all with free tracks: 31 of them in the column gap, where the clock
  trunk nets of the table slices' and the drain's gated trees cross between C2 and C3, and 6 at
  the corner below bank 2; none in a cluster's own gcells (record of runs r17 to r26). The first
  global route has 16 edges against 1.1's 17. It routed to 0 violations.
- Hold at the fast corner is +0.066 ns against 1.1's +0.080 ns, at a scan link in C2; setup
  +0.154 ns against +0.160 ns. Both keep the margins asked for (+0.05 and +0.1 ns).
- Cells in C2 and C3 have their nearest spares at the channels' ends, up to 676 um away; a fix
  there needs a long wire through a congested channel.
- The spare flip-flops are on no scan chain, and a change that uses one leaves it unscanned
  unless the change threads it in; their faults, like those of every spare, are untestable.
- The full DRC deck with the extra rules is run on its own: 862 rules, 0 markers on the 1.2
  layout (run d03, 84 minutes at three jobs), the SRAMs' insides not checked and density not run.

How to rebuild 1.2
------------------

From a clean checkout of df361bb, with the sign-off command, the tools of ``tools/README.rst``
and the IHP SG13G2 PDK in ``$PDK_ROOT``: ``make signoff``. On a clean checkout (run s11) it took
47.5 minutes of wall time on 15 cores, beside the full DRC deck on three of them; the rebuilt
layout was the same as run r26's (every DEF byte for byte, the GDS equal but for its date
stamps), the sign-off said SIGNOFF PASS with the release bars and every figure equal to
``runs/signoff.csv``, and every own script and broken case passed, the spare reach check and its
case among them.

Release 1.1
===========

Release 1.1 of ``csl`` is the block of release 1.0 closed again and signed off on the IHP SG13G2
kit's own standard-cell library, revision 0.1.4 (November 2025). It is commit 352d59a on main;
commits after it on main only add records and documents.

What changed and why
--------------------

Release 1.0 was mapped by synthesis on the kit's Liberty, revision 0.1.4, but placed, repaired and
signed off with the flow platform's copy, revision 0.1.3 (June 2025), which reads the worst path
about 0.2 ns faster. A chip team times its blocks against the kit's current release, so 1.1 reads
one revision everywhere.

- Impact first (run i01): the unchanged 1.0 layout timed on 0.1.4 lost 0.212 ns of setup at the
  slow corner (+0.2755 to +0.0636 ns) and 0.011 ns of hold (+0.0835 to +0.0727 ns); every timing
  check of the sign-off still passed, and the own clock report missed its 0.6 ns skew bound by
  1 ps. The cause is in the library's input pin capacitance, not its delay tables: 0.1.4 gives
  each pin a range, and the timer takes the upper end (10% above 0.1.3's value on average) on late
  paths and the lower end on early ones.
- Since every stage is to read the same revision, the block was laid out again from placement,
  with the netlist, floorplan and constraints of 1.0 (runs r08 to r16).
- Flow changes for closure on 0.1.4, each at the cause found in the paths: every SRAM read data
  flop at its pin again, after removing inverter pairs as well as buffers ahead of it (40 had been
  left away from their pins, one read 0.9 mm off); clock tree wires bounded to 800 um (the root
  trunk had reached 0.83 ns of slew against the 0.5 ns limit); routability-driven placement
  (first global route 31 -> 17 gcell edges over the adjusted capacity); the ECO stage's setup
  margin raised from 0.05 to 0.15 ns; tie cells of the ECO stage named past placement's.
- The sign-off reads the kit's files by ``[[corner]]`` entries for the slow, typical and fast
  corners and names the kit's SRAM Liberty (run s08 names no other Liberty file). The SRAM
  tables are the same in both releases.

The RTL (frozen at 4a78f36), constraints, outline, floorplan, pins, limits and targets are those of
release 1.0. The LEF abstract keeps every pin where it was.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.0 on 0.1.3 (s06, r07)
     - 1.0 re-timed on 0.1.4 (i01)
     - 1.1 on 0.1.4 (s08, r15)
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks; release run s07 31 checks
     - timing group only: 8 of 8 pass
     - SIGNOFF PASS, 30 checks; release run s09 30 checks (lock not applicable there)
   * - setup slack, slow, max RC
     - +0.2755 ns
     - +0.0636 ns
     - +0.1601 ns
   * - hold slack, every corner and mode
     - +0.0835 ns
     - +0.0727 ns
     - +0.0801 ns
   * - worst data slew, slow (limit 1.0 ns)
     - 0.833 ns
     - 0.909 ns
     - 0.947 ns
   * - core reset recovery, slow / removal, fast (sign-off)
     - +3.394 / +0.118 ns
     - +3.315 / +0.100 ns
     - +2.885 / +0.108 ns
   * - core clock insertion, slow, max RC (own clock report)
     - 2.484 ns
     - 2.512 ns
     - 2.523 ns
   * - core clock skew over late / early to late (limit 0.6 ns)
     - 0.350 / 0.553 ns
     - 0.359 / 0.601 ns
     - 0.332 / 0.581 ns
   * - worst clock-path slew, slow (limit 0.5 ns)
     - 0.360 ns
     - 0.365 ns
     - 0.341 ns
   * - instances, routed, besides fill
     - 117,093
     - 117,093
     - 121,434
   * - power on the workload, typical
     - 155.3 mW
     - not run
     - 158.1 mW
   * - static IR drop VDD / VSS, assumed chip grid
     - 0.142% / 0.132%
     - not run
     - 0.140% / 0.154%
   * - current density, worst ratio
     - 0.195
     - not run
     - 0.141
   * - coverage, mutants
     - 99.6% / 99.5%; 28 of 30, 18 of 20
     - not run
     - 99.6% / 99.5%; 28 of 30, 18 of 20

What stays open in 1.1
----------------------

Everything listed as open for 1.0 below stays open, but for the library revision, which is now
one throughout. Beside it:

- Detailed routing started from global routes 24 gcell edges over the adjusted capacity, by one
  or two tracks each, all with free tracks, and routed to 0 violations.
- The SRAM read group limits setup at +0.16 ns; more would need skew on purpose at the SRAM
  clocks, against the 0.6 ns skew bound (0.581 ns used).
- The full DRC deck with the extra rules is run on its own: 862 rules, 0 markers on the 1.1
  layout (run d02, 74 minutes at three jobs), the SRAMs' insides not checked and density not
  run.

How to rebuild 1.1
------------------

From a clean checkout of 352d59a, with the sign-off command, the tools of ``tools/README.rst`` and
the IHP SG13G2 PDK in ``$PDK_ROOT``: ``make signoff``. On a clean checkout (run s09) it took 38.9
minutes of wall time on 15 cores, beside a DRC run on three of them; the rebuilt layout was
byte-identical to run r15's, the sign-off said SIGNOFF PASS with the release bars and every
figure equal to ``runs/signoff.csv``, and every own script and broken case passed.

Release 1.0
===========

Release 1.0 of ``csl``, the curler segment linker, is commit 2180599 on main. It holds the block of the final layout (run r07, layout commit d107d5c) with its
records. Commits after it on main only add records and documents, and leave the RTL, constraints,
flow, configuration and views as they are.

What the release holds
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - where
   * - RTL, frozen at 4a78f36
     - ``rtl/``, ``design.json`` (top ``csl``, ``ENGINES`` = 5)
   * - reference model and testbench
     - ``model/``, ``tb/``
   * - constraints, modes ``func`` and ``shift``
     - ``constraints/``
   * - flow, synthesis to GDS, with the ECO stage
     - ``Makefile``, ``flow/``, ``tools/``
   * - sign-off configuration
     - ``signoff/csl.toml`` (release bars), ``signoff/csl_full_drc.toml`` (the kit's extra DRC
       rules), ``signoff/csl_common.toml`` (shared), ``signoff/pending`` (empty of open rows)
   * - hand-off views, committed
     - ``views/``: LEF abstract, timing models at slow, typical and fast, SDC of ``func`` and
       ``shift``
   * - hand-off views, rebuilt by ``make views``
     - GDS, routed netlist, SPEF at the three extraction corners, and the committed files again
   * - specification, interface, integration notes, pin table, review table
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``, ``doc/pins.rst``,
       ``doc/design_review.rst``
   * - run records and sign-off figures
     - ``runs/``, ``runs/signoff.csv``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - verdict of the whole sign-off with the release bars, clean checkout of 2180599
     - SIGNOFF PASS, 31 checks (the 14 recorded figures and both goals matched)
     - s07
   * - setup slack, slow corner, max RC, 5% OCV
     - +0.2755 ns
     - s06
   * - hold slack, every corner and mode
     - +0.0835 ns
     - s06
   * - die
     - 3,019.68 x 2,026.08 um, 6.118 mm2 (goal 6,118,114 um2 met)
     - s06
   * - instances, routed, besides fill
     - 117,093 (14 SRAMs among them)
     - r07
   * - power on the workload, typical corner
     - 155.3 mW
     - s06
   * - core clock insertion and skew, slow, max RC
     - 2.484 ns, 0.350 ns (0.553 ns early to late)
     - r07
   * - core reset recovery and removal
     - +3.395 ns at slow, +0.438 ns at fast
     - r07
   * - static IR drop, assumed chip grid
     - 0.142% (VDD), 0.132% (VSS)
     - s06
   * - supply current density against the kit's limits
     - 0.195 of the limit at worst
     - s06
   * - DRC with the kit's extra rules
     - 0 markers of 862 rules (SRAM insides not checked, density not run)
     - d01

Left out or open
----------------

- Metal fill and the density rules are left to the chip (integration notes, "Left to the chip").
- The IR drop and the current density stand on an assumed chip TopMetal2 grid; a sparser grid
  needs both checks again (integration notes, "Power").
- The current-density limits are the kit's figures at 105 C, applied unchanged at 125 C.
- The RTL comparison of the sign-off is not a full proof in the refit engines' multipliers; the
  project's equivalence check proves the synthesized and routed netlists equal to the RTL.
- Four mutants survive, each read and found not observable at the ports (run record f01).
- The timing models leave out the exceptions given with ``-through`` or ``-to``; the integration
  notes ("Timing model limits") say what the chip's timing must add. The shift mode has
  constraints but no timing model.
- Power leaves out glitches; crosstalk is judged only by the router's repair.
- The flow's copy of the standard-cell libraries (revision 0.1.3) is the one that release 1.0's
  layout and sign-off read; the kit's own copy (0.1.4) reads its worst path 0.212 ns slower (run
  i01), which release 1.1 closes.

How to rebuild
--------------

From a clean checkout of the release commit, with the sign-off command, the tools of
``tools/README.rst`` and the IHP SG13G2 PDK in ``$PDK_ROOT``::

   make signoff

It rebuilds synthesis, floorplan, placement, the reset tree, the clock tree, routing, the ECO
stage, GDS and the views at eight threads, runs ``signoff run signoff/csl.toml --release`` (which
holds the committed views and ``runs/signoff.csv`` to the rebuilt ones), then every own script and
broken case. On a clean checkout of 2180599 (run s07) it took 39.5 minutes of wall time on
15 cores, beside a DRC run on three of them: the flow about 9 minutes, the sign-off 26.5 minutes at 8 jobs and the own scripts the
rest. The rebuilt layout was byte-identical to that of run r07, the sign-off said SIGNOFF PASS
with the release bars and every figure equal to ``runs/signoff.csv``, and every own script and
broken case passed.
