=================================
Moonbow-CSL integration notes
=================================

``csl`` is the whole curler segment linker, hardened as one rectangular block of 2,873.76 x
1,915.84 um on IHP SG13G2 in release 3.1 (layout r121, sign-off run s23), against 2,865.60 x
1,920.24 um in release 3.0. It takes segments from the segment receiver on its west edge, sends
tracks to the serializer on its east edge and has its AHB-Lite port, both clocks and both resets
on its south edge. What the ports do is in the interface document (Moonbow-CSL interface, "Ports"
and "Reset"), and the floorplan and clocking are in the block specification (Moonbow-CSL curler
segment linker, "Floorplan" and "Clocks, resets and crossings"). Figures name the run that gave
them, so they can be updated with a later run.

Outline
=======

The abstract's origin is the lower left corner of the die, with ``FOREIGN csl 0 0`` and class
``BLOCK``. Every coordinate below is in um from that corner, with the block in its drawn
orientation (north up).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (``SIZE`` of the abstract)
     - 2,873.76 x 1,915.84 um, 5.506 mm2 (release 3.0: 2,865.60 x 1,920.24 um, 5.503 mm2)
   * - core
     - 15.36 to 2,849.76 um in x, 15.12 to 1,905.12 um in y (2,834.40 x 1,890.00 um)
   * - signal layers used
     - Metal1 to Metal5
   * - supply straps
     - TopMetal1
   * - TopMetal2 and TopVia2
     - none, they belong to the chip

Pins
====

There are 238 signal pins, each a single rectangle on the die edge, and every switching port has a
buffer next to its pin, so each input presents one cell's pin and each output one cell's drive.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span along the edge (um)
   * - west
     - ``seg_data[39:0]``, ``seg_valid``
     - Metal3
     - y = 813.96 to 1,884.96 (release 3.0: 806.40 to 1,884.96)
   * - east
     - ``trk_data[63:0]``, ``trk_ready``, ``trk_valid``
     - Metal3
     - y = 42.42 to 1,873.20 (release 3.0: 42.42 to 1,877.82)
   * - south, under the west zone
     - ``fabric_clk``, ``fabric_rst_n`` and the AHB-Lite port
     - Metal2
     - x = 18.72 to 326.40, as in release 3.0
   * - south, center gap
     - ``core_rst_n``, ``core_clk``
     - Metal4
     - x = 1,224.00 and 1,237.44 (release 3.0: 1,227.36 and 1,240.80)
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Metal2
     - x = 96.00 to 2,777.76 (release 3.0: 95.52 to 2,770.08)

Release 3.1 keeps every pin on the edge and layer of releases 2.0 and 3.0, in the same order along
the edge. The AHB-Lite pins, ``fabric_clk``, ``fabric_rst_n`` and ``seg_valid`` keep release 3.0's
places. The other segment pins gather over the segment path's region in the upper part of the west
edge, the track and scan pins scale with the new edges, and the core clock and reset pins keep their
offsets from the column gap's west side (1,214.56 um, against 1,217.92 um in release 3.0).
``make lef-pins`` holds the abstract to release 2.0's pin names, directions, layers, edges and
order, with no difference on run r121. The core clock and reset enter at the gap between the two
macro columns, where the clock trunk starts, and sit on Metal4, one of the trunk's two layers.
Every pin with its exact rectangle, and every supply shape, is listed edge by edge in the pin
table (Moonbow-CSL pins). That table is generated from the committed abstract and must be
regenerated whenever the abstract changes::

   tclsh scripts/pin_table.tcl views/csl.lef doc/pins.rst

(``make pin-table`` runs the same command.) The generator stops with an error, and writes nothing,
on a line of a pin that it cannot read or on a signal pin that is not on exactly one edge.

Views
=====

``make views`` writes every view of the routed block into ``build/flow/views/`` with a
``SHA256SUMS`` file. ``make signoff`` rebuilds them before the sign-off run, which holds the LEF,
the timing models and the SDC files to the copies committed in ``views/``.

Release 3.1's views replace release 3.0's (kept in ``views/release_3.0/``, with release 2.0's in
``views/release_2.0/`` and release 1.3's in ``views/release_1.3/``). The chip takes a new abstract,
in which the die, the reserved tracks, the places of 142 of the 238 signal pins and the antenna
figures change. The supply pins are release 3.0's. The timing models change in every arc, since
the layout and the clock tree are new. The clock tree path arcs carry the insertion of the table
under "Clocks", and the port arcs the new paths behind the port buffers. The chip's timing must
read release 3.1's models and SPEF.

Library revision: the timing models, the layout behind them and the sign-off (from release 1.1
on) all read the IHP SG13G2 kit's own standard-cell Liberty, ``libs.ref/sg13g2_stdcell/lib``,
revision 0.1.4 (November 2025), and the kit's SRAM Liberty ``libs.ref/sg13g2_sram/lib`` for
``RM_IHPSG13_1P_512x64_c2_bm_bist``, at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C (SRAM -55 C).
The chip's timing should read the same revision for the cells around the block: revision 0.1.4
gives input pins a capacitance range where 0.1.3 gave one value, and the timer takes its upper end
on late paths, which slowed the block's deep paths by up to 0.35 ns at the slow corner (run i01).
Release 1.0 was timed and signed off on the flow platform's copy, revision 0.1.3.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``csl.gds``
     - the merged layout, with the block's routing and the kit's cell and SRAM layouts
   * - ``csl.lef``
     - abstract with the pins and their antenna figures, and obstructions on Metal1 to TopMetal1
       over the whole block, cut open on Metal5 along each reserved track and on TopMetal1 over the
       supply pins
   * - ``csl_slow.lib``, ``csl_typ.lib``, ``csl_fast.lib``
     - timing models of the functional mode at the slow (1.08 V, 125 C), typical (1.2 V, 25 C)
       and fast (1.32 V, -40 C, SRAM -55 C) corners, each written in a session with only that
       corner's libraries and parasitics loaded, from the constraints without their input driving
       cell, so that no arc counts the block's own input driver
   * - ``csl_slow.spef``, ``csl_typ.spef``, ``csl_fast.spef``
     - parasitics of the routed block, as the nominal extraction and its capacitance times 1.12
       (max) and 0.88 (min), which is how the sign-off corners take them (resistance is nominal in
       all three)
   * - ``csl_func.sdc``, ``csl_shift.sdc``
     - the block's constraints for each mode as the timer reads them on the routed block, with the
       port budgets resolved to numbers and the clocks propagated
   * - ``csl.v``
     - the routed netlist, with scan, port buffers, the clock tree and the repair cells

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional
     - shift
   * - ``core_clk``
     - the trigger system clock
     - 127.2 MHz (7.861 ns)
     - 25 MHz from the tester
   * - ``fabric_clk``
     - the AHB fabric clock, asynchronous to ``core_clk``
     - 50 MHz (20 ns)
     - 25 MHz from the tester

Inside the block, the ``core_clk`` tree runs on Metal4 and Metal5 above the leaf level and reaches
14,919 register and SRAM clock pins, the 256 spare flip-flops among them (run r121). The port
budgets of the block are taken against the mean clock arrival at its own registers, so the chip's
tree must balance the neighbours' registers (segment receiver, serializer and AHB bridge) against
the insertion delay below. The timing models carry the same insertion as the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of the ``core_clk`` and ``fabric_clk`` pins, as a function of the
input transition.

.. list-table:: Insertion delay inside the block, from the clock pin (ns), release 3.1 (run r121)
   :header-rows: 1

   * - clock and corner
     - latest
     - earliest
     - skew over late arrivals
     - earliest early to latest late
     - mean late arrival
     - release 3.0, mean late arrival
   * - ``core_clk``, slow, max RC
     - 2.674
     - 2.116
     - 0.302
     - 0.558
     - 2.496
     - 2.721
   * - ``core_clk``, fast, min RC
     - 1.196
     - 0.858
     - 0.224
     - 0.338
     - 1.042
     - 1.126
   * - ``fabric_clk``, slow, max RC
     - 0.750
     - 0.633
     - 0.022
     - 0.117
     - 0.740
     - 0.765
   * - ``fabric_clk``, fast, min RC
     - 0.315
     - 0.262
     - 0.010
     - 0.052
     - 0.310
     - 0.322

Release 3.1's ``core_clk`` arrives 0.225 ns earlier at the slow corner than release 3.0's (mean
late arrival 2.496 against 2.721 ns). The tree builder's wire bound went from 800 to 1,200 um, so
the trunk takes fewer and stronger stages. The chip's tree must be balanced again against these
figures.

The rows are those of ``make clock-arrivals`` on the final layout (run r121), each corner with its
own SPEF, over all 14,919 register and SRAM clock pins of ``core_clk`` and the 219 register clock
pins of ``fabric_clk`` ("earliest" is the earliest early arrival, with the 5% early derate); its
``core_clk`` figures equal those of ``make clock-report``, which judges ``core_clk`` alone. The port budgets refer to a register whose arrival is nearest the mean (the
constraints' ``at_mean_arrival``), which is why the chip's tree must balance the neighbours'
registers against the last column.

Resets
======

Both resets are active low. Each must be held low for at least four cycles of each clock, which
is 80 ns at the nominal clocks. While a reset is low, no port of its domain accepts a transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - timing at the pin
   * - ``core_rst_n``
     - asynchronous, at any time
     - at any time, and the core leaves reset on the second ``core_clk`` edge after the release,
       through a two-flop synchronizer
     - wire delay into the block bounded to 7.861 ns, no removal check
   * - ``fabric_rst_n``
     - asynchronous, at any time (it is the AHB bus reset, shared with the bridge)
     - synchronously to ``fabric_clk``, like the other bus inputs
     - 9 ns input budget against ``fabric_clk``, recovery and removal timed

The fabric domain uses ``fabric_rst_n`` directly, without a release synchronizer, because the
bridge must not start a transfer one or two clocks before the slave leaves reset. The chip must
therefore release it from a register on ``fabric_clk`` within the 9 ns budget. ``core_rst_n`` can
come from any source. After a core reset the first window is always reported as dropped (drop
reason resync), and after a fabric reset software must write the configuration again. In test
mode ``core_rst_n`` bypasses its synchronizer and reaches the core registers directly, so the
tester must hold it steady around the shift edges.

Inside the block the released core reset reaches its registers, and from release 2.0 the enables
of the clock gates that open in reset, through a buffer tree with buffers added against crosstalk
(plan, "Core reset distribution"). On release 3.1's layout (run r121) it reaches 2,595 pins, 16
cells deep on its latest path and 18 at most, and arrives at most 7.519 ns after the ``core_clk``
edge at the slow corner with max RC (3.087 ns at fast), with +2.276 ns of recovery at slow and
+0.767 ns of removal at fast in the flow's final timing (release 3.0: 8.553 ns, +1.332 and +0.805
ns). The sign-off reads +2.276 ns of recovery on the core reset tree and +0.127 ns of removal on
``fabric_rst_n`` at fast, the least of its removal checks (run s23). In test mode the same tree
carries ``core_rst_n`` from its pin.

Test
====

Every flip-flop of the logic is a scan flop, and the chains are stitched by location after
placement. The spare flip-flops (see "Spare cells and metal-only changes") are on no chain. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains of release 3.1 (run r121, placed as r120)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 2, 5, 7, 10, 12
     - ``core_clk``
     - 976
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``core_clk``
     - 977
   * - 15
     - ``fabric_clk``
     - 219

That is 14,868 flops, release 1.3's four table-full flag registers among them, so one load takes 977
shift cycles (39.1 us at 25 MHz). Release 3.1's netlist has 64 more flip-flops on ``core_clk`` than
release 3.0's, whose chains held 972 or 973 flops on ``core_clk`` and 14,804 in all. The chains are
stitched anew on each release's placement, so the order of the flops in every chain is release 3.1's
own, and no earlier release's patterns fit it. The shift order of every chain is written by the
placement stage to ``scan_chains.txt`` in its build folder, and the scan shift simulation checks the
routed netlist against it. Release 1.3 (its four flag flip-flops threaded into chains 5 to 7 as
spares, 974 flops in the longest chain) is described in its own commit's notes.

In the shift mode ``scan_en`` and ``test_mode`` are both held high and both clocks run at 25 MHz.
``scan_en`` or ``test_mode`` forces every clock gate open, and ``test_mode`` also hands
``core_rst_n`` straight to the core registers. The ``scan_in`` and ``scan_out`` pins have 10 ns of
input and output budget against their chain's clock in each 40 ns cycle. In functional operation
``scan_en`` and ``test_mode`` must be held low. Note that only the shift is timed. The capture
cycle (``scan_en`` low, ``test_mode`` high) has no constraint mode of its own.

Power
=====

Release 3.1 draws 135.52 mW on the bench's workload at the typical corner, 65.86 mW of it in the
SRAMs (sign-off run s23), against release 3.0's 137.51 mW (run s21).

The supply pins are vertical TopMetal1 straps, 6.56 um wide and 14.90 to 1,905.34 um high. VDD and
VSS alternate every 49.2 um (98.4 um between straps of one net), starting with VSS at x = 36.68 um.
There are 29 VDD and 29 VSS straps, at the same places and of the same length as in release 3.0,
since the core keeps its south-west corner and its height. The chip joins the straps from its own
TopMetal2 grid.

The IR-drop run assumes the following chip grid, which the chip's power plan must match or
improve on:

- horizontal TopMetal2 straps, one VDD and one VSS strap in every 200 um of the block's height;
- VDD straps at y = 50 + k x 200 um and VSS straps at y = 150 + k x 200 um, in the block's
  coordinates;
- each strap joins every TopMetal1 pin of its own net that it crosses, through a TopVia2 array that
  is taken as ideal, and the straps themselves are taken as ideal supplies.

That gives 290 VDD and 261 VSS feed points on the straps, as in release 3.0. With them the static
drop is 0.184% (2.21 mV) on VDD and 0.192% (2.31 mV) on VSS in run s23 (release 3.0: 0.162% and
0.241%, run s21), on the workload's power, against the specification's limit of 3%. The chip's own
drop down to the feed points adds to this, so the 3% is shared between the chip grid and the block.

If the chip's TopMetal2 grid is sparser or offset, the feed points are written again for the real
grid and the sign-off's IR check is repeated. The three numbers are the strap pitch and the VDD
and VSS offsets in um::

   python3 scripts/power_sources.py build/flow/eco/eco.def signoff/csl_checks.toml 400 50 250
   signoff run signoff/csl.toml --only ir

The example is a grid at twice the assumed pitch.

The same run gives the current in every piece of the block's grid. ``make current-density``
holds each metal segment and via array of both supplies to the kit's DC current-density limits
(SG13G2 Process Specification, Rev. 1.2, section 2.15, "Maximum Current Densities"), and fails on
any excess. Those limits are given for 105 C and carry no figure for 125 C, so they are applied
unchanged at the block's 125 C corner, where the true limits are lower. On the final layout the
most loaded piece, a VDD Metal1 pin, carries 0.194 of its limit on release 3.1's layout (run s23,
against 0.244 on release 3.0's in run s21). A sparser chip grid concentrates the
current in fewer straps, so the check is repeated after the IR check above::

   make current-density SIGNOFF_OUT=build/signoff/NAME

Reserved Metal5 tracks
======================

One Metal5 track in four is kept free for the chip's own east-west wiring over the block. These are
1,141 horizontal tracks at y = k x 1.68 um, from 0 to 1,915.20 um (run r121). No block shape comes
within 0.31 um of a reserved track's center (half the layer's least width plus its spacing), so a
chip wire on such a track must be of the least width and centered on it. The abstract's Metal5
obstruction is cut open by the same 0.31 um on each side of every reserved track, and the abstract's
first lines list them.

Hand-off report
===============

Two reports judge the final layout for the hand-off. They read the ECO stage's database in
``build/flow/eco/`` and write into ``build/flow/handoff/``::

   make handoff-report
   make clock-report

``make handoff-report`` checks that no clock trunk segment lies below Metal4 (other than the short
ways into pins), that every cell that needs padding has a free site on each side, that no block
shape lies on a reserved Metal5 track, and that the block has no TopMetal2 or TopVia2 shape. It
prints one PASS or FAIL line per rule. ``make clock-report`` gives the ``core_clk`` insertion delay
and skew against 3.0 ns and 0.6 ns, and the slew on every clock tree pin against 0.5 ns, at the
slow, typical and fast corners in both modes. Both passed on release 3.1's layout (run r121), and
``make handoff-cases`` shows that each rule fails on a copy of the block with that fault planted.

Spare cells and metal-only changes
==================================

Where the clusters are
----------------------

The block's base layers hold 128 clusters of spare cells in release 3.1, planned on a placement of
its own floorplan (run r119; 126 in release 3.0, 128 in release 2.0, 127 up to release 1.3;
``doc/routed.png`` marks them), made by the placement stage from two committed tables:
``flow/spare_kinds.tsv`` (the kinds of a cluster) and ``flow/spare_clusters.tsv`` (the place of each
cluster, in um from the die's lower left corner). The plan and its reasons are in the block
specification (Moonbow-CSL curler segment linker, "Spare cells"). Every cluster holds, in three
neighbouring rows:

- two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, one each of ``sg13g2_nor2_1``,
  ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
  ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_buf_8`` and ``sg13g2_buf_2``, and two
  ``sg13g2_sdfrbpq_1``: 15 spare cells;
- five ``sg13g2_tielo`` and two ``sg13g2_tiehi``, which tie every spare input (eight at most
  each, in the same row).

A spare is named ``spare_<cluster>_<kind>_<n>`` (``spare_c042_nand2_1``), and its tie cells
``spare_<cluster>_tielo_<n>`` and ``spare_<cluster>_tiehi_<n>``, with output nets named after
them with ``_out``. The outputs of the spares are open. The clusters keep out of the channels C2
and C3 between the SRAM rows; every standard cell outside them has a spare of each kind within
300 um, and every cell in them within 750 um, at the channels' ends or through the column gap
(``make spare-reach``; 244 and 704 um at most on release 3.1's layout, run r121). The bounds are
derived from the floorplan in the block specification ("Floorplan", "Release 3.0").

The spare flip-flops are clock sinks of the core clock tree, so using one needs no clock wire. From
release 2.0 most registers are behind clock gates, so the table gives each cluster a clock kind. The
flip-flops of 17 clusters (``ungated``), one or two per unit, hang on the free-running core clock.
Each is planned within 150 um of ungated registers. On release 3.1's layout (run r121) every one
lies within 200 um of an ungated register except spare_c066_dff_0, at 207 um, which is listed in
``signoff/pending``. Every register of the block lies within 1,100 um of one of them (976 um at
most). The flip-flops of every other cluster hang on the clock net of the nearest register of the
unit it serves, which is most often a gated branch, so a fix that needs a register on the
free-running clock takes one from an ``ungated`` cluster. Their reset pins are tied high (no reset),
their data and scan pins tied low, and they are on no scan chain. They count in the clock figures
above.

Test: the spares' faults are untestable, since every input is tied, and the test program must
count them so. A spare flip-flop that a change uses is not scanned unless the change also threads
it into a chain, which changes that chain's length and its patterns.

How to run a change
-------------------

A change is a text file of commands, one a line (``#`` starts a comment):

``net NAME``
    a new net.

``connect INST PIN NET``
    puts the pin on the net. An input of any cell leaves the net it was on (a spare's input leaves
    its tie cell); an output only of a spare whose output is open.

To use a spare gate, connect its inputs (those left on the tie keep their constant) and its
output to a new net, then move the loads over. Anything else (adding, removing, resizing, moving
or swapping a cell) is refused before the database is read, with the line and the reason, since
a change of metal and via masks can't do it.

``make metal-eco METAL_ECO_CHANGES=FILE`` takes the released routed database as ``make`` rebuilds
it, applies the list, checks that every changed net has one driver and a load (a tie net may be
left without one), that no cell's master, place, orientation or status changed and that none was
added or removed (fill included), routes again only the changed nets on Metal1 to Metal5, and
writes ``build/metal_eco/eco/eco.def`` (and ``.odb``), the extraction with timing at each corner,
``build/metal_eco/final/csl.gds`` and ``build/metal_eco/netlist/csl.v``.
``signoff run signoff/csl_metal_eco.toml`` then judges the changed layout with every check of the
block and the frozen check against the released database: base layers (every cell and fill cell
in its place), placement, ports, pins, pin order, outline and clock tree kept, and no shape changed
on the wiring layers it names (Cont, TopVia1, TopMetal1, TopVia2, TopMetal2), so that only Metal1
to Metal5 and Via1 to Via4 may change. ``make metal-eco-layers`` compares the two GDS files layer
by layer as well. A change that uses a spare flip-flop on another clock, or
that changes a clock net, lists clock_tree under ``except`` there, with its reason.

Masks changed: Metal1 to Metal5 and Via1 to Via4. Contacts (Cont), the front-end layers,
TopVia1, TopMetal1 and everything above stay as released.

What the trial showed
---------------------

Release 3.1's trial is on its own layout (run r121, ``flow/metal_eco_trial.changes``, runs t11
and t12): the NOR2 ``_142882_`` of refit engine 1 cloned onto the spare NOR2 of cluster c048, 43 um
away, which takes the same two inputs (three and four loads before) and drives five of its seven
loads; and the spare buffer of cluster c001, 93 um away, in front of the D input of the AHB register
on the fabric clock's least-hold path. The stage took 2 minutes at eight threads, ran 13 commands
and routed 8 nets again with 0 router and 0 antenna violations; only Metal1 to Metal5 and Via1 to
Via4 differ from the released GDS, and the three cases were caught. Hold at the buffered input
went from +0.105 to +0.178 ns at the fast corner. ``signoff run signoff/csl_metal_eco.toml
--record`` said SIGNOFF PASS, 30 checks (run t12): the frozen check found 0 cells added, removed,
resized or moved and 9 nets rerouted, the base layers, placement, pins, outline and clock tree
unchanged.

Release 3.0's trial was on its layout (run r78, runs t09 and t10, the list in commit 465348e): a NOR2 of
the segment path cloned onto the spare NOR2 of cluster c087, 19 um away, which takes the same two
inputs (seven and six loads before) and drives three of its seven loads; and the spare buffer of
cluster c000, 110 um away, in front of the D input of the AHB register on the fabric clock's
least-hold path. The stage took 1.5 minutes at eight threads, changed 11 connections and routed 8
nets again with 0 router and 0 antenna violations; only Metal1 to Metal5 and Via1 to Via4 differ
from the released GDS, and the three cases were caught. Hold at the buffered input went from +0.125
to +0.236 ns at the fast corner. ``signoff run signoff/csl_metal_eco.toml --record`` said SIGNOFF
PASS, 30 checks (run t10): the frozen check found 0 cells added, removed, resized or moved and 8
nets rerouted, the base layers, placement, pins, outline and clock tree unchanged. The same list on
the first 3.0 layout, r45, passed the same way (runs t07 and t08).

Release 2.0's trial was on its layout r34 (runs t05 and t06): a NOR2 of the fit's sine table decode cloned onto the spare NOR2 of a cluster
28 um away, which takes the same two inputs and drives three of its six loads; and the spare
buffer of a cluster 95 um away put into the AHB write data path with the least hold slack outside
C2 and C3, in front of a register's D input. The stage took 1.6 minutes at eight threads and
routed 8 nets again with 0 router and 0 antenna violations; only Metal1 to Metal5 and Via1 to Via4
differ from the released GDS. Hold at the buffered input went from +0.096 to +0.214 ns at the fast
corner, and every touched path kept at least +2.59 ns of setup. ``signoff run
signoff/csl_metal_eco.toml --record`` said SIGNOFF PASS, 30 checks (run t06): the frozen check
found 0 cells added, removed, resized or moved and 9 nets rerouted. A first list (run t05) chose a
gate whose input net already drove eight loads, and the clone's input broke the fanout limit of 8,
which the sign-off's electrical check caught: a clone must go on a gate whose input nets have
seven loads or fewer. The first trial, on release 1.2's layout, is runs t01 to t03.

Release 1.3, the first change
-----------------------------

Release 1.3 is release 1.2's block with one functional change made this way, on spare cells and
the signal layers alone (``doc/release.rst``, "Release 1.3"). What a neighbour sees:

- Bit 43 of the marker word is the table-full flag: 1 when the window's table reached 512
  candidates, so later segments of the window that needed a new candidate were dropped, and
  always 0 for a window dropped whole. Every other field keeps its place and meaning (interface
  document, "Track stream"). A receiver built for 1.2 that ignores bits [43:0] of a marker needs
  no change.
- The ID register reads 0x43534C32 in place of 0x43534C31, so software can tell the revisions
  apart (interface document, "Registers").
- Three scan chains are longer (chain 5 by two flops, chains 6 and 7 by one, see "Test"), so
  release 1.2's test patterns must be regenerated for 1.3.
- Pins, their order, the outline, the LEF abstract, the clock tree and every cell's place are
  release 1.2's. The timing models and SDC files of 1.3 are in ``views/release_1.3/``; they differ
  from 1.2's in the Liberty tables' last digits and in the register that each port budget refers
  to; at commit b8772b9, ``make eco-views`` writes them with the GDS, netlist and SPEF files of
  1.3.

Masks: a chip that carries release 1.2 needs new masks for Metal1, Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5 (GDS layers 8, 19, 10, 29, 30, 49, 50, 66 and 67, datatype 0) to
take release 1.3. Activ, GatPoly, Cont, TopVia1, TopMetal1 and every other layer are release
1.2's (``make eco-layers`` at commit b8772b9, run m02).

Left to the chip
================

- Metal fill and the density rules. The block carries no fill shapes on any layer and its
  density was not checked, so the chip's fill and density run must cover the block's area.
- The kit's extra DRC rules in the sign-off itself. The block's sign-off runs the main rules
  (590 rules, 0 markers in run s23). The kit's full deck, extra rules included (862 rules), was run
  on its own on release 3.1's layout with 0 markers (run d07; d06 and d05 on release 3.0's layouts,
  and d04, d03, d02 and d01 on those of releases 2.0, 1.2, 1.1 and 1.0). Density was not checked
  in any of them.
- The chip's TopMetal2 straps over the block, which must keep the kit's TopMetal2 spacing for wide
  lines (5 um between lines over 5 um wide that run side by side for over 50 um).
- The inside of the SRAMs, which DRC and LVS of the block treat as the kit's black boxes.

Timing model limits
===================

The timing models cover the functional mode only. For the shift mode the chip has the block's
shift constraints but no model.

The model writer leaves out every exception given with ``-through`` or ``-to``. In the block's
shared constraints those are the five bounds between the two clocks below. The two core reset
exceptions name only the port (``-from``), so they are not of this kind.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - exception left out
     - where it acts
     - what the chip's timing must add
   * - ``set_max_delay 7.861`` from ``fabric_clk`` to ``core_clk``
     - inside the block only (configuration data and synchronizers)
     - nothing, since the model has no arc for these paths
   * - ``set_false_path -hold`` from ``fabric_clk`` to ``core_clk``
     - inside the block, and ``fabric_rst_n`` into the core's reset status synchronizer
     - the model keeps a hold check of ``fabric_rst_n`` against ``core_clk``, which the chip must
       cut
   * - ``set_max_delay 16.861`` from ``fabric_rst_n`` to ``core_clk``
     - ``fabric_rst_n`` into the core's reset status synchronizer
     - the model keeps a setup check of ``fabric_rst_n`` against ``core_clk``, which the chip must
       replace by a bound of 16.861 ns with clock latency ignored (the 9 ns outside budget plus
       one core period), launched at the bridge's reset register
   * - ``set_max_delay 20.0`` from ``core_clk`` to ``fabric_clk``
     - inside the block only (acknowledges, core reset status, counter snapshot)
     - nothing
   * - ``set_false_path -hold`` from ``core_clk`` to ``fabric_clk``
     - inside the block only
     - nothing

Without those additions the chip's timer would check ``fabric_rst_n`` against ``core_clk`` as if
the two clocks were related, which is tighter than the block and has no meaning for unrelated
clocks.

The models also keep one setup arc of ``core_rst_n`` against ``core_clk``. In the functional mode
the pin reaches only the reset pins of the two synchronizer flops, so the arc is their recovery
check. The synchronizer is there to absorb a release close to a clock edge, so the chip can cut
that arc and bound only the wire to the pin, as the block bounds its own part to 7.861 ns.
