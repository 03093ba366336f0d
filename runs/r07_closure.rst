======================================================
r06 and r07: closure with margin, the final layout
======================================================

Both runs rebuilt the frozen RTL (4a78f36) from a clean build folder with ``make THREADS=8 eco gds
views``, about seven minutes each. r06 is the layout of commit cc70d63, signed off in run s05 and
then replaced. r07 is the final layout, commit d107d5c (views in 31f6253), signed off in run s06.
Each change below names the report that gave its reason.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - r05, sign-off run s03
     - r06, sign-off run s05
     - r07, sign-off run s06
   * - setup slack, slow corner, max RC
     - +0.028 ns
     - +0.286 ns
     - +0.2755 ns
   * - hold slack, fast corner, min RC
     - +0.094 ns
     - +0.078 ns
     - +0.0835 ns
   * - thinnest setup path
     - ``u_refit_drain.buffer_read[0]`` to ``gen_engine[0].hold_m11[7]`` (an xnor2_1 driving 147 fF
       at 1.88 ns of slew)
     - SRAM ``u_table_a3`` read data into its capture flop
     - SRAM ``u_bank2`` read data into its capture flop (``u_map_link.c_word[2][3]``)
   * - core reset recovery, slow corner
     - +2.20 ns, through about 30 repair buffers in series
     - +4.889 ns, tree 4 cells deep
     - +3.395 ns, tree of 4 levels with 48 ECO buffers, 18 cells deep on the latest path
   * - least slew slack, slow corner, max RC
     - 0.31 ns on an SRAM input (no data limit in the constraints)
     - 0.098 ns against 1.0 ns
     - 0.167 ns against 1.0 ns
   * - core clock, early-to-late skew, slow corner, max RC
     - 0.561 ns
     - 0.542 ns
     - 0.553 ns
   * - placed instances, routed besides fill
     - 111,332, 116,833
     - 111,234, 117,474
     - 111,125, 117,093
   * - signal wire
     - 6,617,664 um
     - 6,340,374 um
     - 6,326,999 um (routing stage), 6,298,760 um in sign-off run s06

The README of run s03 named the core reset's recovery as the thinnest check at +0.028 ns. The
reports of s03 say otherwise: the +0.028 ns path was the data path in the first row, and recovery
had +2.20 ns. The reset tree below was built all the same, since the 30-buffer chain gave the
reset no planned timing.

Core reset tree
===============

``flow/reset_tree.tcl`` builds the tree after placement (plan, "Core reset distribution"): 2,548
reset pins, 2,547 of them taking the reset directly and one through an inverter, in groups of at
most eight by location. Four levels: 319 buf_8 at the leaves, 40 buf_16, 5 buf_16 and the root
buf_16 next to the synchronizer's test-mode select; the inverted pin has an inv_4 and a buf_16 of
its own. It replaced 485 buffers and inverters that placement had hung on the reset. The tree's
cells and nets are kept from the repairs of the placement, tree and routing stages.

The router's repair warned on every stage that switching neighbours could pull some tree nets by
0.66 to 0.76 of the supply, far enough to reset registers. On r06 five nets were left at the end,
the worst being the select's own net: a mux2_2 driving 1,063 um to the inverter, which sat at the
center of its load far from the root. Four remedies were tried, each on a build folder of its own
from the same commit:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - remedy
     - result
   * - tree nets open to every repair
     - no net left that could flip, but the repairs hung buffers on the tree for slew and fanout as
       well: 17 cells deep, latest arrival 6.56 ns at the slow corner (4.52 before), setup
       +0.184 ns. Dropped, since that is the unplanned chain again.
   * - twice the layers' spacing on every tree net (a non-default rule)
     - four nets left, the worst moved from 0.71 to 0.68 of the supply. Dropped.
   * - groups below the root also bounded to 600 um of half-perimeter
     - 7 levels of 454 cells, nine nets left at the end (0.68), slew over the limit at the ECO
       stage. Dropped.
   * - inverter next to the driver, tree nets freed only in the ECO stage's repair (kept)
     - the select's net is short; the ECO repair put 48 buffers on 25 tree nets and left none that
       could flip. Latest arrival 6.170 ns at slow, recovery +3.395 ns, removal +0.438 ns at fast.

.. list-table:: Core reset tree of r07, from ``flow/final_timing.tcl`` on the final extraction
   :header-rows: 1

   * - corner
     - depth on the latest path
     - latest arrival
     - recovery
     - removal
   * - slow, max RC
     - 18 cells
     - 6.170 ns
     - +3.395 ns
     - +1.295 ns
   * - typical
     - 18 cells
     - 3.927 ns
     - +4.972 ns
     - +0.740 ns
   * - fast, min RC
     - 18 cells
     - 2.647 ns
     - +5.861 ns
     - +0.438 ns

Recovery is not the limiting check at any corner. Its margin at the slow corner is 3.4 ns of the
7.861 ns period; the ECO buffers cost about 1.6 ns of it against r06, which is the price of the
crosstalk cure. The tree's wire is 80,328 um, the longest net 2,843 um (``reset_tree_2_0_out``).
The warnings of each stage are kept in ``tools/logs/reset_noise.txt``. Crosstalk itself is judged
only by the router's repair: the sign-off has no noise check, and none was made beyond it.

Repair at the sign-off's corners and the ECO stage
==================================================

The ECO stage (``make eco``) reads the routed database and its extraction with the sign-off's own
rules (OpenRCX, the kit's RC patterns), scales capacitance by 1.12 for setup, slew and
capacitance at the slow corner and by 0.88 for hold at the fast corner, as the sign-off does, and
works in two steps:

- ``flow/eco_clock.tcl`` evens out the routed clock tree by skew alone, then reroutes and extracts
  what changed. On r07: 593 clock cells resized in four rounds; setup from +0.254 to +0.335 ns
  and hold from +0.046 to +0.005 ns on the routed block before it.
- ``flow/eco.tcl`` reads the new extraction, applies the optional change list (``ECO_CHANGES``,
  none in this run), speeds up late clock branches, frees the reset tree for the crosstalk cure,
  repairs slew and capacitance with a 5% margin, setup with 0.05 ns and hold with 0.03 ns, then
  legalizes only the new and resized cells, reroutes the touched nets and writes the database,
  DEF, netlist and GDS that sign-off reads. It writes every change to ``changes.rpt``.

On r07 the clock step left the core clock's early-to-late skew at 0.602 ns at the slow corner,
over the 0.6 ns limit: the 128 flops behind two clock gates of ``u_cand_accum``'s slice 3 and that
slice's SRAM clock pin landed 0.35 to 0.40 ns after the earliest clock pin, since the tree tool
evens each gate's subtree on its own. The ECO stage therefore sizes the branch of every clock pin
more than 0.35 ns after the earliest one size up, back to its clock gate (26 buffers), and removes
the balance buffer in front of a late SRAM pin (one). The skew became 0.553 ns, and setup gained
0.05 ns, since the SRAM's read path starts earlier.

.. code-block:: text

   routed block, sign-off corners    setup +0.254 ns   hold +0.046 ns
   after the clock step              setup +0.222 ns   hold +0.004 ns   (new extraction)
   changes                           494 added, 113 resized, 1 removed, 1,094 nets routed again,
                                     0 router violations
     added                           443 hold buffers, 51 slew and load buffers (48 of them on
                                     the reset tree), by size 451 buf_1, 8 buf_2, 11 buf_4,
                                     16 buf_8, 6 buf_16, 2 dlygate4sd2_1
     resized                         67 delay cells for hold, 26 clock buffers, 20 others

   final, per corner, own session    setup      hold
     slow, max RC                    +0.276     +0.194
     typical                         +2.387     +0.141
     fast, min RC                    +3.072     +0.084

Flow and sign-off side by side (worst slack over both modes in the sign-off, the func mode in the
flow):

.. list-table::
   :header-rows: 1

   * - layout
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - r06
     - +0.286 ns
     - +0.2863 ns (s05)
     - +0.021 ns
     - +0.0775 ns (s05)
   * - r07
     - +0.276 ns
     - +0.2755 ns (s06)
     - +0.084 ns
     - +0.0835 ns (s06)

On r06 hold differed by 56 ps. The flow's worst hold was an output port (``scan_out[14]``), and
the port budgets take their reference register from the clock arrivals when the constraints are
read: the flow read the constraints before the parasitics, so it picked another register than the
sign-off, which reads the parasitics first. The flow's timing sessions now read them in the
sign-off's order, and on r07 setup and hold agree within 0.5 ps. Output port paths still
differ: ``scan_out[14]`` has +0.107 ns of hold in the flow and +0.164 ns in s06, because the
port's reference register is another one (``u_seg_fit.fit[253]`` in the flow,
``gen_engine[0].u_engine.out_track[47]`` in the sign-off), both near the mean arrival. The
difference was not traced further; it lies on the safe side and is not the worst hold.

Transition limits
=================

Data nets are limited to 1.0 ns and clock nets to 0.5 ns in both modes (plan, "Transition
limits"), and ``max_slew_ns = 1.0`` in the sign-off configuration. The flow repairs to the data
limit with a 15% margin on the routes and 5% in the ECO stage. The sign-off reports the pin
nearest its limit at each corner (run s06: at slow a clock gate's scan enable,
``gen_engine[4].u_engine.u_hold_gate``, 0.833 ns against 1.0 ns; at typical and fast SRAM data
inputs, 0.167 ns against the SRAM's 0.476 ns and 0.102 ns against 0.380 ns), and the clock report gives the worst clock-path
slew: 0.360 ns at slow, 0.311 ns at typical and 0.273 ns at fast, against 0.5 ns.

Where the margin is
===================

``make path-groups`` lists the five worst paths of each group; its tables for r07 are in
`r07 path groups <r07_path_groups.rst>`_. The worst of each group, with what limits it:

.. list-table:: Setup at the slow corner with max RC
   :header-rows: 1
   :widths: 26 9 65

   * - group
     - worst
     - what limits it, and what would gain margin
   * - out of the SRAMs
     - +0.276
     - The SRAM's clock-to-output of 6.77 ns at the slow corner, straight into a capture flop:
       no logic to take out. An earlier SRAM clock (fewer balance buffers) gains it at the cost of
       hold margin on the SRAM inputs, or a later capture clock at the cost of the next stage.
   * - register to register between units
     - +0.293
     - ``u_refit_drain.buffer_read`` to an engine's ``hold_m11``: 17 logic stages plus the wire
       from the drain to the engines in the east zone. A register at the engine's input would gain
       it, an RTL change.
   * - within map_link
     - +0.497
     - The banks' write-data path, 30 logic stages.
   * - within cand_accum
     - +0.628
     - The forwarding select into the sum, 25 logic stages.
   * - within the engines
     - +0.728 to +0.939
     - The scale multiplier and the radius saturation behind it, 25 to 34 logic stages.
   * - within seg_in and seg_fit
     - +0.926
     - The projection from radius to position, 32 logic stages.
   * - registers to scan outputs
     - +0.937
     - The 3.1 ns output budget of ``scan_out`` in the func mode.
   * - clock gate enables
     - +0.952
     - Slot enables of the drain's holding registers, 10 logic stages, and the gate cell's 0.21 ns
       setup time.
   * - within AHB and crossings
     - +1.086
     - A 32-bit counter's carry.
   * - scan inputs and core reset
     - +1.354
     - The scan-in budget; in the func mode the scan path is not used.
   * - track ready input
     - +1.726
     - The 3.5 ns input budget and the skid select.
   * - within refit_drain, trk_out
     - +1.838, +2.048
     - Queue selects; wide margin.
   * - segment inputs, track outputs
     - +2.412, +2.674
     - Port budgets alone, with one port buffer.
   * - recovery at asynchronous resets
     - +3.395
     - The reset tree and its 48 ECO buffers (above).
   * - into the SRAMs
     - +5.751
     - Wide margin: two stages from the input registers.
   * - AHB inputs and outputs
     - +6.010, +7.761
     - The 9 ns budgets of a 20 ns clock.

.. list-table:: Hold at the fast corner with min RC
   :header-rows: 1
   :widths: 26 9 65

   * - group
     - worst
     - what limits it
   * - into the SRAMs
     - +0.084
     - Address into ``u_table_b3``, behind a hold buffer: the ECO repairs hold to 0.03 ns over the
       check, so this is the margin that repair leaves, not a limit of the design.
   * - register to register
     - +0.094
     - A scan path (register to the next flop's scan input), hold-buffered.
   * - registers to outputs
     - +0.107
     - ``scan_out[14]`` against a zero outside hold budget.
   * - inputs to registers, removal
     - +0.119, +0.119
     - ``ahb_hwdata`` and ``fabric_rst_n`` against a zero outside hold budget.
   * - clock gate enables, out of the SRAMs
     - +0.330, +2.098
     - Wide margin.

Pictures
========

``make pictures`` draws ``doc/routed.png`` from the final DEF (standard cells by unit, macros
labelled, no grid or wires) and ``doc/congestion.png`` from the last global route (route guide
demand over the tracks left by the layer adjustment). The global route ends with 106 gcell edges
over the adjusted capacity, each with free tracks left, none over its real capacity, and the
detailed router left 0 violations.

Full DRC deck
=============

Run d01: ``signoff run signoff/csl_full_drc.toml --only drc --out build/signoff/drc_full_r07 -j 3``
on the final layout of r07, the sign-off configuration with ``extra_rules = true``, 74 minutes.
The deck ran 862 of the kit's KLayout rules, the main ones and the extra ones (the front-end,
back-end and well decks and six parts of extra rules, each part on one core), on the merged GDS,
which held every shape and cell of the database.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4456 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   markers by deck part: front 0, back 0, wells 0, extra0 to extra5 0 each; 0 in all

No rule has a marker, so there is nothing to fix or to list. The SRAMs' insides were not checked
(the kit's black boxes), and the density rules were not run, since the block carries no fill.
The release configuration keeps the main rules only. An earlier full-deck run on r05's layout was
stopped after four of the six extra parts, each with 0 markers; it is not counted.

Own checks on this layout
=========================

``make route-check`` (setup +0.316 ns, hold +0.101 ns on the routing stage's extraction),
``handoff-report``, ``clock-report`` (six sessions, all PASS; slow: insertion 2.484 ns, skew
0.350 ns over late arrivals and 0.553 ns early to late, clock-path slew 0.360 ns), ``path-groups``,
``equiv`` (the synthesized and the routed netlist EQUIVALENT to the RTL), ``scan-shift`` (16
chains, 14,800 flops in order), ``xprop`` and the broken cases ``handoff-cases`` and
``path-groups-case`` (each caught) all pass on r07.
