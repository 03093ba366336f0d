====
Runs
====

One row per run that decided something. Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.24 ns setup uncertainty, on ideal clocks until the tree is built, so hold before the tree
only shows the SRAM input hold still to be fixed. Overflow is the global router's estimate after
placement, in tracks over the adjusted capacity (every such edge still had free tracks).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 654ca4c
     - synthesis, ENGINES 4 and 2
     - +0.12 (synthesis estimate)
     - 0
     - not run
     - not run
     - not run
     - 3.460 mm2 cells and SRAMs at 4
     - `r01 <r01_trial_synthesis.rst>`_
   * - r02
     - 6092d08
     - placement, ENGINES 4
     - +0.519
     - 0
     - -0.632 (SRAM inputs)
     - 62 tracks over 60 edges
     - not run
     - die 5.855 mm2
     - `r02 <r02_first_placement.rst>`_
   * - r03
     - 43da0c9
     - placement, ENGINES 5
     - +0.514
     - 0
     - -0.634 (SRAM inputs)
     - 651 tracks over 521 edges, 625 in C3
     - not run
     - die 6.119 mm2
     - `r03 <r03_five_engines.rst>`_
   * - r04
     - dd26ecb
     - detailed route and GDS, ENGINES 5
     - +0.301
     - 0
     - +0.109
     - none over real capacity
     - 0
     - 120,824 instances besides fill
     - `r04 <r04_first_route.rst>`_
   * - r05
     - 2f66c03
     - frozen RTL, detailed route, GDS and views, ENGINES 5
     - +0.243
     - 0
     - +0.101
     - none over real capacity
     - 0
     - 116,833 instances besides fill, die 6.118 mm2
     - `r05 <r05_frozen_route.rst>`_
   * - r06
     - cc70d63
     - reset tree, ECO stage, detailed route, GDS and views
     - +0.286 (sign-off corners)
     - 0
     - +0.078 (fast, min RC)
     - none over real capacity
     - 0
     - 117,474 instances besides fill
     - `r06 and r07 <r07_closure.rst>`_
   * - r07
     - d107d5c
     - final layout: reset tree kept clear of crosstalk, late clock branches sped up in the ECO
     - +0.276 (sign-off corners)
     - 0
     - +0.084 (fast, min RC)
     - 106 gcell edges over the adjusted capacity, none over real capacity
     - 0
     - 117,093 instances besides fill, die 6.118 mm2
     - `r06 and r07 <r07_closure.rst>`_, `path groups <r07_path_groups.rst>`_
   * - r08
     - 9fd09b6
     - library 0.1.4 in every stage, layout otherwise as r07
     - +0.095 (sign-off corners)
     - 0
     - +0.072 (fast, min RC)
     - 31 / 40 gcell edges (first / before detailed routing); clock-path slew 0.83 ns over the 0.5 ns limit, skew 0.619 ns
     - 0
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r09
     - 9fd09b6 and settings not yet committed
     - routability-driven placement, aim 1.0
     - +0.118 (sign-off corners)
     - 0
     - +0.078 (fast, min RC)
     - 20 / 20 gcell edges (first / before detailed routing); the same clock-path slew
     - 0
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r10
     - 9fd09b6 and settings not yet committed
     - tree wires at most 800 um, ECO setup margin 0.15 ns
     - +0.083 (sign-off corners)
     - 0
     - +0.078 (fast, min RC)
     - 12 / 18 gcell edges (first / before detailed routing); SRAM read, clock 0.68 ns apart
     - 0
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r11
     - 9fd09b6 and settings not yet committed
     - placer's aim 0.9 (six threads)
     - +0.131 (sign-off corners)
     - 0
     - +0.080 (fast, min RC)
     - 3 / 21 gcell edges (first / before detailed routing); SRAM read through two inverters, flop 0.9 mm off its pin
     - 0
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r12
     - 9fd09b6 and settings not yet committed
     - global routes laid anew after the repairs
     - +0.118 (sign-off corners)
     - 0
     - +0.065 (fast, min RC)
     - 3 / 23 gcell edges (first / before detailed routing); laying anew adds overflow
     - 0
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r13
     - 9fd09b6 and settings not yet committed
     - r12, tree wires unbounded (six threads)
     - +0.109 (sign-off corners)
     - 0
     - +0.088 (fast, min RC)
     - 24 / 38 gcell edges (first / before detailed routing); laying anew adds overflow
     - 0
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r14
     - 9fd09b6 and settings not yet committed
     - every SRAM capture flop at its pin
     - not reached
     - 0
     - not reached
     - 17 / 42 gcell edges (first / before detailed routing); ECO stage stopped on a tie-cell name
     - not reached
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r15
     - 063d013
     - final layout of release 1.1: tie names fixed, routes not laid anew
     - +0.158 (sign-off corners)
     - 0
     - +0.080 (fast, min RC)
     - 17 / 24 gcell edges (first / before detailed routing); SRAM read group, no cell on the path
     - 0
     - 121,434 instances besides fill, die 6.118 mm2
     - `r08 to r16 <r15_closure.rst>`_, `r15 path groups <r15_path_groups.rst>`_
   * - r16
     - 063d013 and one setting
     - r15, tree wires unbounded (six threads)
     - +0.125 (sign-off corners)
     - 0
     - +0.081 (fast, min RC)
     - 60 / 65 gcell edges (first / before detailed routing); kept the bound
     - 0
     -
     - `r08 to r16 <r15_closure.rst>`_
   * - r17
     - working tree before eda9c8c
     - spare clusters legalized in after the placement repairs, spare flip-flops on the clock port's net
     - +0.115 (sign-off corners)
     - 0
     - +0.078 (fast, min RC)
     - 28 / 30 gcell edges (first / before detailed routing); clock-path slew 0.513 ns, tree 0.3 ns later with the spare flip-flops
     - 0
     -
     - `r17 to r26 <r26_closure.rst>`_
   * - r18
     - working tree before eda9c8c
     - spare flip-flops on the nearest register's clock net, clusters 50 um from the keep-outs
     - not reached
     -
     - not reached
     - 36 / 33 gcell edges; 7 at a cluster by bank 2's keep-out corner; stopped by a second run in the same folder
     -
     -
     - `r17 to r26 <r26_closure.rst>`_
   * - r19
     - working tree before eda9c8c
     - clusters 130 um from keep-out corners (127), tie cells in their rows
     - +0.160 (sign-off corners)
     - 0
     - +0.087 (fast, min RC)
     - 48 / 50 gcell edges; whole sign-off on it (t19, not a release): SIGNOFF PASS, 31 checks
     - 0
     -
     - `r17 to r26 <r26_closure.rst>`_
   * - r20
     - working tree before eda9c8c
     - placement goes on from the cells' places with the clusters fixed
     - +0.121 (sign-off corners)
     - 0
     - +0.090 (fast, min RC)
     - 23 / 88 gcell edges; skew 0.567 ns early to late
     - 0
     -
     - `r17 to r26 <r26_closure.rst>`_
   * - r21
     - working tree before eda9c8c
     - clean-up incremental routes after the repairs
     - +0.173 (sign-off corners)
     - 0
     - +0.088 (fast, min RC)
     - 23 / 29 gcell edges; skew 0.652 ns early to late, over the limit
     - 0
     -
     - `r17 to r26 <r26_closure.rst>`_
   * - r22
     - working tree before eda9c8c, database of r15
     - control: release 1.1's clock tree database routed by the route stage of r21
     - not run
     -
     - not run
     - 17 / 24 gcell edges
     -
     -
     - `r17 to r26 <r26_closure.rst>`_
   * - r23 to r25
     - working tree before eda9c8c
     - r21 with the ECO stage's late clock bound 0.30 ns, inverters sized, bound 0.35 ns with inverters
     - +0.173 (sign-off corners)
     - 0
     - +0.077 to +0.088 (fast, min RC)
     - skew 0.634, 0.651 and 0.625 ns early to late, over the limit
     - 0
     -
     - `r17 to r26 <r26_closure.rst>`_
   * - **r26**
     - 72b6fcf
     - final layout of release 1.2: tree skew bound 0.25 ns
     - **+0.150** (sign-off corners)
     - 0
     - **+0.066** (fast, min RC)
     - 16 / 38 gcell edges; skew 0.563 ns early to late, insertion 2.350 ns; between units limits setup
     - 0
     - 125,082 instances besides fill (2,794 spare and tie cells), die 6.118 mm2
     - `r17 to r26 <r26_closure.rst>`_, `r26 path groups <r26_path_groups.rst>`_
   * - r27
     - 12512c3
     - release 1.3's function in the RTL on release 1.2's flow
     - +0.282 (route)
     - 0
     - +0.100 (route)
     - 38 / 41 gcell edges, 32 in the 40 um column gap
     - 0
     - die 3,024.48 um wide from the netlist
     - `r27 to r34 <r27_base_layers.rst>`_
   * - r28 to r33
     - working tree before 7e60962
     - release 2.0: gated RTL, gap 80 um, taller C2 and C3, die and pins from release 1.3's
       abstract, global route reserve, gap mouths
     - +0.226 (r33)
     - 0
     - +0.086 (r33)
     - 7 / 7 (r28) down to 3 / 2 (r33); whole sign-off s14 on r33
     - 0 (r33)
     -
     - `r27 to r34 <r27_base_layers.rst>`_
   * - **r34**
     - fa49d08
     - final layout of release 2.0: spare table from r33's placement
     - **+0.179** (sign-off corners)
     - 0
     - **+0.079** (fast, min RC)
     - 3 / 5 gcell edges, all in SRAM pin strips; skew 0.551 ns early to late, insertion 2.571 ns
     - 0
     - die 6.118 mm2, 128 spare clusters
     - `r27 to r34 <r27_base_layers.rst>`_

Impact of the kit's library revision 0.1.4 on the release 1.0 layout, before any change:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
     - record
   * - i01
     - 9fd09b6 (layout r07)
     - the sign-off's timing group with the kit's Liberty at every corner, ``make
       library-impact``, the clock report
     - all 8 timing checks pass; setup +0.2755 -> +0.0636 ns, hold +0.0835 -> +0.0727 ns; the own
       clock report fails by 1 ps on early-to-late skew (0.601 ns); pin capacitance ranges, not
       delay tables, made the change; decided: lay the block out again on 0.1.4
     - `i01 <i01_library_impact.rst>`_

Whole sign-off runs, every check in both modes at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - what failed
     - record
   * - s01
     - dd26ecb
     - stopped before DRC finished
     - structure, equiv, rtl, crossings, electrical (see below)
     - this page
   * - s02
     - 8877f27
     - SIGNOFF FAIL
     - structure (three unread inputs not listed), electrical (two pins 0.2 ns over the 2.5 ns slew
       limit at max RC); equiv, rtl, crossings and drc failed only on pending rows under which
       nothing failed any more
     - `s02 and s03 <s03_signoff.rst>`_
   * - s03
     - 03f5337
     - SIGNOFF PASS
     - nothing (30 checks passed; frozen, levels, faults and record not applicable)
     - `s02 and s03 <s03_signoff.rst>`_
   * - s04
     - 5a9b805
     - SIGNOFF PASS
     - nothing (31 checks passed, record among them: the figures equal s03's); ``make signoff`` from a
       clean checkout, which also ran every own script and broken case, all passing, in 69 minutes
     - `s02 and s03 <s03_signoff.rst>`_
   * - s05
     - cc70d63
     - SIGNOFF PASS
     - nothing (30 checks passed), setup +0.2863 ns, hold +0.0775 ns; the layout was replaced for
       the crosstalk warnings on the reset tree
     - `s05 to s07 <s06_signoff.rst>`_
   * - s06
     - d107d5c
     - SIGNOFF PASS
     - nothing (30 checks passed, die-area goal met), setup +0.2755 ns, hold +0.0835 ns; wrote
       ``runs/signoff.csv``
     - `s05 to s07 <s06_signoff.rst>`_
   * - s07
     - 2180599
     - SIGNOFF PASS (release bars)
     - nothing (31 checks passed, record among them: the figures equal s06's); ``make signoff`` from
       a clean checkout, the release run of release 1.0, which also ran every own script and broken
       case, all passing, in 39.5 minutes
     - `s05 to s07 <s06_signoff.rst>`_
   * - s08
     - 226fcf8 (layout r15)
     - SIGNOFF PASS
     - nothing (30 checks passed, die-area goal met), on the kit's library 0.1.4 at every corner,
       setup +0.1601 ns, hold +0.0801 ns; wrote ``runs/signoff.csv``
     - `s08 and s09 <s08_signoff.rst>`_
   * - s09
     - 352d59a
     - SIGNOFF PASS (release bars)
     - nothing (30 checks passed, record among them: the figures equal s08's; lock not applicable in
       a clone with no lock beside it); ``make signoff`` from a clean checkout, the release run of
       release 1.1, which also ran every own script and broken case, all passing, in 38.9 minutes
     - `s08 and s09 <s08_signoff.rst>`_
   * - t19
     - working tree before eda9c8c (layout r19, views not rebuilt)
     - SIGNOFF PASS
     - nothing (31 checks passed, record among them against release 1.1's figures): the first
       layout with spare clusters; not a release
     - `r17 to r26 <r26_closure.rst>`_
   * - s10
     - 416fe14 (layout r26)
     - SIGNOFF PASS
     - nothing (30 checks passed, die-area goal met), release 1.2's layout with 127 spare clusters,
       setup +0.1545 ns, hold +0.0658 ns; wrote ``runs/signoff.csv``
     - `s10 and s11 <s10_signoff.rst>`_
   * - s11
     - df361bb
     - SIGNOFF PASS (release bars)
     - nothing (30 checks passed, record among them: the figures equal s10's; lock not applicable in
       a clone with no lock beside it); ``make signoff`` from a clean checkout, the release run of
       release 1.2, which also ran every own script and broken case, all passing, in 47.5 minutes
     - `s10 and s11 <s10_signoff.rst>`_

The first whole sign-off run (s01, commit dd26ecb, stopped before its DRC deck finished) passed
lock, design, size, bench, placement, coverage, grid, antenna, macros, gatesim, parasitics, slack,
corners, power, exceptions, constrained, clocks, sdc, routing, ir, mutants and lvs. It failed
structure (scan_out[0] driven twice), equiv and rtl (registers on the same misnamed tie net, and
table B's SRAM enables), crossings (two data crossings unlisted) and electrical (54 inputs without a
port buffer). Runs s02 and s03 re-ran them after the fixes.

Full DRC deck, the kit's extra rules included (``signoff/csl_full_drc.toml``, ``--only drc``):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - record
   * - d01
     - d107d5c (layout r07)
     - 862 rules, 0 markers, 74 minutes at three jobs
     - `r06 and r07 <r07_closure.rst>`_
   * - d02
     - 226fcf8 (layout r15)
     - 862 rules, 0 markers, 74 minutes at three jobs
     - `r08 to r16 <r15_closure.rst>`_
   * - d03
     - 416fe14 (layout r26)
     - 862 rules, 0 markers, 84 minutes at three jobs
     - `s10 and s11 <s10_signoff.rst>`_
   * - d04
     - 6c489be (layout r34, release 2.0), run from 85af6bc
     - 862 rules, 0 markers, 64 minutes at three jobs; the SRAMs' insides not checked, density
       not run
     - `r27 to r34 <r27_base_layers.rst>`_

Metal-only change trial on release 1.2's layout (scratch build, not a release):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
     - record
   * - t01
     - 8157ce0 (layout r26)
     - ``make metal-eco`` with ``flow/metal_eco_trial.changes``: a NOR2 cloned onto a spare, a spare
       buffer on a scan link
     - 8 nets routed again, 0 cells added, removed, resized or moved, 0 router violations, 1.5
       minutes; only Metal1 to Metal5 and Via1 to Via4 differ in the GDS; hold at the link
       +0.086 -> +0.172 ns
     - `t01 to t03 <t01_metal_eco.rst>`_
   * - t02
     - 1102c93
     - ``signoff run signoff/csl_metal_eco.toml``
     - SIGNOFF FAIL on record alone (no row for the configuration yet); frozen 12 of 12, 0 cells
       added, removed, resized or moved, 8 nets rerouted; 30 checks passed
     - `t01 to t03 <t01_metal_eco.rst>`_
   * - t03
     - 1102c93
     - ``signoff run signoff/csl_metal_eco.toml --record``
     - SIGNOFF PASS, 30 checks (record not applicable; wrote the configuration's rows of
       ``runs/signoff.csv``); frozen 12 of 12, 0 cells changed, 8 nets rerouted
     - `t01 to t03 <t01_metal_eco.rst>`_

Release 1.3, the table-full flag as a metal-only change on release 1.2's layout:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
     - record
   * - n01
     - 40d102e
     - ``make eco-diff``: the change's reference netlist against release 1.2's, cone by cone
     - 4 endpoints differ (``trk_data[43]``, ``skid_data[43]``, ``ahb_hrdata[0]`` and ``[1]``), 4
       registers added, 48,677 endpoints decided, 0 undecided, as expected; its case caught
     - `m01 to s13 <m01_table_full.rst>`_
   * - m01
     - 1f518ce
     - ``make eco-layout``, first change list; partial sign-off of the logic, layout and timing
       checks
     - 64 nets routed, 0 router and antenna violations; setup +0.151, hold +0.066 ns; electrical
       failed: 12 pins at 1.144 ns slew against 1.0 (two selects driven 355 um by NOR2 gates)
     - `m01 to s13 <m01_table_full.rst>`_
   * - m02
     - bc4cc12
     - ``make eco-layout``, the change list of release 1.3, and the own checks on it
     - 123 commands, 28 spares, 66 nets routed, 0 router and antenna violations; setup +0.151,
       hold +0.066 ns; only Metal1 to Metal5 and Via1 to Via4 changed; equivalence with the
       patched RTL, scan shift (14,804 flops), four-state reset, hand-off and clock reports pass
     - `m01 to s13 <m01_table_full.rst>`_
   * - f05
     - 95263b2 (bench patch)
     - the patched bench on release 1.2's RTL
     - fails as it must: 4 of 12 runs, "window 1: marker wn=1 tracks=512 reason=0 full=0,
       expected table-full flag 1"
     - `m01 to s13 <m01_table_full.rst>`_
   * - f06, f07
     - 95263b2 (bench patch)
     - design, bench; coverage, mutants on the patched copy
     - 12 runs pass; coverage 99.6% / 99.5%; mutants 28 of 30, 18 of 20
     - `m01 to s13 <m01_table_full.rst>`_
   * - s12
     - 95263b2 (layout m02)
     - ``signoff run signoff/csl_table_full.toml --record``
     - SIGNOFF PASS, 31 checks; frozen 12 of 12 (0 cells added, removed, resized or moved, 71
       nets rerouted); setup +0.1551, hold +0.0658 ns; wrote the rows ``csl_table_full`` of
       ``runs/signoff.csv``
     - `m01 to s13 <m01_table_full.rst>`_
   * - g01
     - 95263b2
     - gatesim of the patched bench on release 1.2's routed netlist
     - fails as it must: 20 of 24, the final netlist in runs workload, limits, ahb, table_full
     - `m01 to s13 <m01_table_full.rst>`_
   * - f08
     - b8772b9
     - faults planted on the changed RTL lines
     - 5 of 5 caught by the bench
     - `m01 to s13 <m01_table_full.rst>`_
   * - s13
     - b8772b9 (clean checkout)
     - ``make signoff``: release 1.2 rebuilt and signed off, release 1.3 made again and signed off,
       both with ``--release``, and the own scripts of both
     - exit 0, 79.1 minutes; csl SIGNOFF PASS 31 checks, csl_table_full SIGNOFF PASS 33 checks,
       record 16 of 16 each; DEF files byte for byte as r26's and m02's
     - `m01 to s13 <m01_table_full.rst>`_

Function checks by the sign-off command:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - check
     - result
     - record
   * - f01
     - a2f66aa
     - bench, coverage, mutants
     - bench 11 of 11 runs, throughput 100%; coverage pass; mutants 24 of 30 (bar 26), control pass
     - `f01 <f01_mutants.rst>`_
   * - f02
     - 4fdeec1
     - bench, mutants
     - bench pass; mutants 28 of 30 and 18 of 20
     - `f01 <f01_mutants.rst>`_
   * - f03
     - 43da0c9
     - bench at ENGINES 5
     - bench 11 of 11 runs, throughput 100%
     -
   * - f04
     - 43da0c9
     - coverage, mutants at ENGINES 5
     - coverage pass; mutants 28 of 30 and 18 of 20, the same four survivors as f02
     - `f01 <f01_mutants.rst>`_
   * - e01
     - c78d28a
     - early check on the placed DEF
     - sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 (SIGNOFF PARTIAL)
     - `r03 <r03_five_engines.rst>`_

Release 2.0, a low-power revision of the base layers:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
     - record
   * - k01
     - 12512c3
     - ``signoff lock`` at release 1.3's commit beside the new lock, its own limits file, no lock
     - LOCK FAIL, LOCK PASS, LOCK N/A
     - `k01 <k01_old_release_lock.rst>`_
   * - p01
     - 11c97b1
     - ``make power-breakdown`` on run s12 (release 1.3)
     - 158.738 mW reproduced; register clock pins 39.4 mW, 24.3 mW of it on registers that rarely load
     - `p01 <p01_power_breakdown.rst>`_
   * - s14
     - 74ee9dd
     - whole sign-off of r33 with ``--record``
     - SIGNOFF FAIL, 29 passed: IR feed points on release 1.3's extra gap strap; power 135.95 mW
     - `r27 to r34 <r27_base_layers.rst>`_
   * - **s15**
     - fa49d08
     - whole sign-off of r34 with ``--record``
     - **SIGNOFF PASS**, 30 checks; power 135.83 mW (goal 142.8), setup +0.1797, hold +0.0790 ns
     - `p02 <p02_power_release20.rst>`_
   * - p02
     - fa49d08
     - ``make power-breakdown`` on run s15
     - 135.827 mW, 22.91 mW below release 1.3, by unit and kind
     - `p02 <p02_power_release20.rst>`_
   * - **s16**
     - 6c489be (clean checkout)
     - ``make signoff``: layout and views rebuilt, sign-off with ``--release``, every own script and
       broken case
     - exit 0, 40 minutes; **SIGNOFF PASS**, 31 checks, lock passed, record 16 of 16; route and
       ECO DEF files byte for byte as r34's
     - `p02 <p02_power_release20.rst>`_
   * - c20
     - 6c489be (clean clone, empty HOME)
     - ``bash .ci/run``
     - 23 of 23 steps passed, 18 minutes (beside run s16)
     -
   * - t04
     - working tree after fa49d08
     - trial metal-only change on layout r33 (not released) and its sign-off
     - stage clean; SIGNOFF FAIL on record only (rows of release 1.2); frozen 12 of 12
     - `t04 <t04_metal_eco.rst>`_
   * - t05
     - working tree after 6c489be
     - trial metal-only change on release 2.0's layout r34, ``--record``
     - SIGNOFF FAIL: electrical, the clone's input made a fanout of 9 (limit 8); frozen 12 of 12
     - `t05 <t05_metal_eco.rst>`_
   * - **t06**
     - working tree after 6c489be
     - the trial with another gate cloned, ``--record``
     - **SIGNOFF PASS**, 30 checks; frozen 12 of 12, 0 cells changed, 9 nets rerouted
     - `t06 <t06_metal_eco.rst>`_
   * - c21
     - ef6c9cc (clean clone, empty HOME)
     - ``bash .ci/run``
     - 23 of 23 steps passed, 16 minutes
     -

Release 3.0, the block on a 10% smaller outline (records of runs r35 to r51 and r52 to r78 for the layouts):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
     - record
   * - d04
     - 85af6bc
     - the kit's full DRC deck on release 2.0's layout r34
     - 862 rules, 0 markers, 64 minutes at three jobs
     - `r27 to r34 <r27_base_layers.rst>`_
   * - r35 to r40
     - working tree after 7e7d14c
     - floorplans at the target outline, judged at placement and global route, no spares
     - channel heights and unit regions decided; r40 starts detailed routing from 5 edges
     - `r35 to r51 <r35_release30.rst>`_
   * - s17
     - working tree after 7e7d14c (layout r41)
     - whole sign-off
     - SIGNOFF FAIL, 29 passed: IR feed points of release 2.0's outline, record of release 2.0's
       figures; die 5,502,643 um2, power 136.25 mW
     - `r35 to r51 <r35_release30.rst>`_
   * - r41 to r48
     - working tree after 7e7d14c
     - layouts with spares, clock tree and overflow trials
     - r45 chosen: 1 edge where detailed routing starts, setup +0.161, hold +0.072 ns, spread
       0.585 ns
     - `r35 to r51 <r35_release30.rst>`_
   * - s18
     - ceb6bfa (layout r45)
     - whole sign-off with ``--record``
     - stopped after five checks, to try sizing recovery first
     - `r35 to r51 <r35_release30.rst>`_
   * - r49 to r51
     - working tree after ceb6bfa
     - sizing recovery on r45
     - 1.4% less cell area with the spread at 0.607 ns, or nothing; left out
     - `r35 to r51 <r35_release30.rst>`_
   * - **s19**
     - 3539323 (layout r45)
     - whole sign-off with ``--record``
     - **SIGNOFF PASS**, 30 checks; die 5,502,643 um2 (goal 5,506,302), power 137.28 mW (goal
       142.8), setup +0.1616, hold +0.0717 ns
     - `p03 <p03_power_release30.rst>`_
   * - p03
     - 3539323
     - ``make power-breakdown`` on run s19
     - 137.284 mW, 1.46 mW over release 2.0, by unit and kind
     - `p03 <p03_power_release30.rst>`_
   * - t07
     - working tree after 3539323
     - trial metal-only change on r45 (``make metal-eco``)
     - 11 commands, 8 nets rerouted, 0 cells changed, 0 router and antenna violations; only
       Metal1 to Metal5 and Via1 to Via4 changed; the three cases caught
     - `r35 to r51 <r35_release30.rst>`_
   * - **t08**
     - be5470c's tree (layout r45)
     - the trial's sign-off with ``signoff/csl_metal_eco.toml --record``
     - **SIGNOFF PASS**, 30 checks; frozen 12 of 12, 0 cells added, removed, resized or moved,
       9 nets rerouted
     - `r35 to r51 <r35_release30.rst>`_
   * - d05
     - be5470c's tree (layout r45, release 3.0)
     - the kit's full DRC deck on release 3.0's layout
     - 862 rules, 0 markers, 61 minutes at three jobs; the SRAMs' insides not checked, density not
       run
     - `r35 to r51 <r35_release30.rst>`_
   * - **s20**
     - be5470c (clean checkout)
     - ``make signoff``: layout and views rebuilt, sign-off with ``--release``, every own script and
       broken case
     - exit 0, 62 minutes (15 paused beside run t08); **SIGNOFF PASS**, 31 checks, lock passed,
       record 16 of 16; route and ECO DEF files byte for byte as r45's
     - `p03 <p03_power_release30.rst>`_
   * - c22
     - b3e8307 (clean clone, empty HOME)
     - ``bash .ci/run``
     - 25 of 25 steps passed, 17 minutes
     -
   * - c23
     - 7ae9f9b (clean clone, empty HOME)
     - ``bash .ci/run``
     - 25 of 25 steps passed, 18 minutes
     -
   * - r52 to r70
     - working trees after a59d1ed
     - the last gcell edge of r45: rip-up, density screens, placer reserve, density target, wall on
       the gcell grid, lighter Metal5 straps, west zone density, repairs at the tree stage
     - 1 to 8 edges where detailed routing starts in each; a change of placement moved the edge
     - `r52 to r78 <r52_overflow.rst>`_
   * - r71 to r75
     - working trees after a59d1ed
     - r45's placement with a global route laid anew after the repairs, setup-only rounds, ECO
       setup margin 0.2 ns
     - 0 edges; setup after the ECO stage +0.079, +0.103 and +0.155 ns
     - `r52 to r78 <r52_overflow.rst>`_
   * - s21a
     - working tree after a59d1ed (layout r76)
     - sign-off ``--only slack,electrical``
     - slack passed; electrical FAIL, 7 pins of one test-mode net at 1.095 ns of slew (limit 1.0)
     - `r52 to r78 <r52_overflow.rst>`_
   * - r77, r78
     - 17bdf6c (r78)
     - second limit repair in the ECO stage on the rerouted wires
     - 0 edges, 0 router violations; setup +0.145, hold +0.072 ns, spread 0.572 ns, insertion
       2.866 ns; the net at 0.54 ns
     - `r52 to r78 <r52_overflow.rst>`_
   * - s21b
     - 17bdf6c (layout r78)
     - sign-off ``--only slack,electrical``
     - both passed, setup +0.1458, hold +0.0719 ns
     - `r52 to r78 <r52_overflow.rst>`_
   * - **s21**
     - 17bdf6c (layout r78)
     - whole sign-off with ``--record``
     - **SIGNOFF PASS**, 30 checks; die 5,502,643 um2 (goal 5,506,302), power 137.51 mW (goal
       142.8), setup +0.1458, hold +0.0719 ns, cell area 2.0227 mm2
     - `p04 <p04_power_r78.rst>`_
   * - p04
     - 257a92b
     - ``make power-breakdown`` on run s21
     - 137.513 mW, 0.23 mW over r45, by unit and kind
     - `p04 <p04_power_r78.rst>`_
   * - t09
     - 465348e
     - trial metal-only change on r78 (``make metal-eco``)
     - 11 commands, 8 nets rerouted, 0 cells changed, 0 router and antenna violations; only
       Metal1 to Metal5 and Via1 to Via4 changed; the three cases caught
     - `r52 to r78 <r52_overflow.rst>`_
   * - **t10**
     - 465348e (layout r78)
     - the trial's sign-off with ``signoff/csl_metal_eco.toml --record``
     - **SIGNOFF PASS**, 30 checks; frozen 12 of 12, 0 cells added, removed, resized or moved,
       8 nets rerouted
     - `r52 to r78 <r52_overflow.rst>`_
   * - d06
     - layout r78 of 17bdf6c (release 3.0)
     - the kit's full DRC deck on release 3.0's layout
     - 862 rules, 0 markers, 57 minutes at three jobs; the SRAMs' insides not checked, density not
       run
     - `r52 to r78 <r52_overflow.rst>`_
   * - **s22**
     - 72e11f3 (clean checkout)
     - ``make signoff``: layout and views rebuilt, sign-off with ``--release``, every own script and
       broken case
     - exit 0, 46 minutes (18 beside run c24); **SIGNOFF PASS**, 31 checks, lock passed, record 16
       of 16; route and ECO DEF files byte for byte as r78's
     - `p04 <p04_power_r78.rst>`_
   * - c24
     - 72e11f3 (clean clone, empty HOME)
     - ``bash .ci/run``
     - 25 of 25 steps passed, 18 minutes (beside run s22)
     -
   * - c25
     - b5472e0 (clean clone, empty HOME)
     - ``bash .ci/run``
     - 25 of 25 steps passed, 18 minutes
     -

The 140 MHz grade, 28 macros (record of runs r79 to r109 for the floorplans):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
     - record
   * - r79 to r82
     - the grade's floorplan script before it landed, trial netlist
     - two and three macro columns at 0.74 to 0.66, floorplan and placement, no spares
     - every channel over in two columns (r80: 10,387 edges); engines in the channels over at the
       gap mouths (r79: 10,541 edges, -1.354 ns); engines in the east zone only at 0.66 (r82)
     - `r79 to r109 <r79_floorplan_140.rst>`_
   * - r84 to r98
     - the same script, trial netlist; r97 and r98 on the retimed RTL
     - six bands in two columns and two pairs in the third, 0.72 to 0.68, channel weights and the
       map's channel density
     - 0.70 with band 2's channel doubled and the map's channels at 0.45: 718 edges, -0.182 ns
       (r95); 582 edges, -0.252 ns on the retimed RTL (r97); the outline fixed at 6,582,460 um2
     - `r79 to r109 <r79_floorplan_140.rst>`_
   * - k02
     - 72e11f3 (two clean checkouts)
     - ``signoff lock`` beside the current lock and beside a lock folder with only release 3.0's
       own limits, bench and model
     - LOCK FAIL (the 140 MHz grade's limits file missing) and LOCK PASS
     - `k02 <k02_release30_lock.rst>`_
   * - b01
     - the grade's budget script before it landed
     - the pair's read path from the kit's Liberty at 7.142 ns, three corners
     - +0.594 ns after the 2:1 mux at the slow corner (the 512x64 alone -0.412 ns); read data holds
       by 1.756 ns at the fast corner
     - 
   * - r100
     - the grade's flow before it landed, retimed RTL
     - the chosen floorplan with the core fixed, through the clock tree and global routing
     - placement +0.084 ns; tree insertion 2.771 ns, skew 0.160 ns; global route 565 edges over,
       all in the slices' channels at the west column gap; setup -0.367 ns
     - `r79 to r109 <r79_floorplan_140.rst>`_
   * - r102, r103
     - the grade's branch, a datapath per table of each slice
     - the chosen floorplan through global routing; r103 with the drain's table select in the slice
     - 198 edges over at the route stage's end (r102), 11 edges (r103); placement +0.241 and +0.194 ns
     - `r79 to r109 <r79_floorplan_140.rst>`_
   * - c26
     - 0d4710e (clean clone, empty HOME)
     - ``bash .ci/run``
     - 28 of 28 steps passed, 19 minutes
     -
   * - r101, r104 to r108
     - the grade's branch, spare clusters planned again
     - the chosen floorplan with spares through global routing
     - 209 edges with placement going on around the clusters (r104); 6 with the clusters only
       legalized in, setup -0.353 ns on the global routes (r107)
     - `r79 to r109 <r79_floorplan_140.rst>`_
   * - r107
     - the grade's branch
     - the chosen floorplan through detailed routing, the ECO stage and the views, six edges over
       allowed for this run
     - 0 router violations; final setup -0.057 ns slow, hold +0.087 ns fast; clock insertion
       3.767 ns and spread 0.666 ns, over their limits; reset tree 14 cells, 2.742 ns
     - `r79 to r109 <r79_floorplan_140.rst>`_
   * - r109
     - the grade's branch
     - r107's placement with the tree's wire bound at 1,200 um, through the ECO stage
     - clock insertion 2.669 ns (limit 3.0), spread 0.648 ns (limit 0.6, over); setup +0.112 ns
       slow, hold +0.085 ns fast
     - `r79 to r109 <r79_floorplan_140.rst>`_
   * - c27
     - 60fcd63 (clean clone, empty HOME)
     - ``bash .ci/run``
     - 28 of 28 steps passed, 18 minutes
     -

Release 3.1, release 3.0's RTL defects mended and the die at 1.5:1 (record of runs r110 to r121):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
     - record
   * - r110
     - working tree after f0d3bce
     - the mended RTL, the die's height cut to 1.5:1 on release 3.0's core and margins
     - 44 gcell edges over where detailed routing starts, at the column gap's north end
     - `r110 to r121 <r110_release31.rst>`_
   * - r111, r112
     - 41537a6 (r112)
     - the die at the goal, 2,873.76 x 1,915.84 um; the core centred (r111), then on the south
       and west margins (r112)
     - 14 and 4 edges
     - `r110 to r121 <r110_release31.rst>`_
   * - r113
     - working tree after 41537a6
     - r112 through the ECO stage with its 4 edges allowed
     - 0 router violations, setup +0.119 ns, hold +0.068 ns
     - `r110 to r121 <r110_release31.rst>`_
   * - r114 to r117
     - working trees after 41537a6
     - placer's routability target 0.85, 0.85 through the ECO stage, 0.8, 0.75
     - 3, 3 (setup +0.061, hold +0.093 ns), 2 and 7 edges
     - `r110 to r121 <r110_release31.rst>`_
   * - r118
     - 6e7e2ca
     - target 0.8 with 2 edges allowed, through the ECO stage
     - setup +0.181, hold +0.088 ns; clock spread 0.604 ns (limit 0.6) and six ungated spare
       flip-flops over the 200 um bound, from release 3.0's spare table
     - `r110 to r121 <r110_release31.rst>`_
   * - r119, r120
     - working tree after 794e3ab
     - placement without spares and the spare table planned on it (r119); r118 with that table
       (r120)
     - 128 clusters; clock insertion 3.640 ns (limit 3.0), 3 edges
     - `r110 to r121 <r110_release31.rst>`_
   * - r121
     - ce6f9a5
     - r120 with the tree builder's wire bound at 1,200 um, 4 edges allowed
     - 0 router violations; setup +0.153, hold +0.085 ns; insertion 2.674 ns, spread 0.558 ns; 4
       edges and one spare flip-flop at 207 um pending
     - `r110 to r121 <r110_release31.rst>`_
   * - **s23**
     - ce6f9a5 (layout r121)
     - whole sign-off with ``--record``
     - **SIGNOFF PASS**, 30 checks; die 5,505,664 um2 (goal 5,506,302), power 135.52 mW (goal
       142.8), setup +0.1551, hold +0.0845 ns, cell area 1.9997 mm2, mutants 26 of 30 and 19 of 20
     - `r110 to r121 <r110_release31.rst>`_
   * - c28
     - 76e2d02 (clean clone, empty HOME)
     - ``bash .ci/run``
     - 27 of 29 steps passed: congestion-margin and its case stopped on the saved database's stale
       grid (mended in b8108ab)
     - `r110 to r121 <r110_release31.rst>`_
   * - c29
     - 4ff9c2b (clean clone, empty HOME)
     - ``bash .ci/run``
     - 29 of 29 steps passed, 26 minutes (beside run s24); route and ECO DEF files byte for byte
       as r121's
     -
   * - t11
     - 734235e
     - trial metal-only change on r121 (``make metal-eco``)
     - 13 commands, 8 nets rerouted, 0 cells changed, 0 router and antenna violations; only
       Metal1 to Metal5 and Via1 to Via4 changed; the three cases caught
     - `r110 to r121 <r110_release31.rst>`_
   * - **t12**
     - 734235e (layout r121)
     - the trial's sign-off with ``signoff/csl_metal_eco.toml --record``
     - **SIGNOFF PASS**, 30 checks; frozen 12 of 12, 0 cells added, removed, resized or moved,
       9 nets rerouted; 68 minutes beside other runs
     - `r110 to r121 <r110_release31.rst>`_
   * - **s24**
     - 4ff9c2b (clean checkout)
     - ``make signoff``: layout and views rebuilt, sign-off with ``--release``, every own script and
       broken case
     - exit 0, 64 minutes (beside runs c29 and t12); **SIGNOFF PASS**, 31 checks, lock passed,
       record 16 of 16; route and ECO DEF files byte for byte as r121's
     - `r110 to r121 <r110_release31.rst>`_
   * - c30
     - c25d0e9 (clean clone, empty HOME)
     - ``bash .ci/run``
     - 29 of 29 steps passed, 23 minutes; ECO DEF file byte for byte as r121's
     -
   * - f02
     - f54a9bc
     - the bench's same-tag test, and ``signoff run --only bench,mutants``
     - 27 of 30 and 19 of 20; mutant 18 caught by the tag0 run
     - `f02 <f02_mutants.rst>`_
   * - c31
     - bae5fef (clean clone, empty HOME)
     - ``bash .ci/run``
     - 29 of 29 steps passed, 28 minutes (beside run d07)
     -
   * - d07
     - layout r121 of ce6f9a5 (release 3.1)
     - the kit's full DRC deck on release 3.1's layout (``signoff/csl_full_drc.toml --only drc``)
     - 862 rules, 0 markers, 75 minutes at three jobs beside CI runs; the SRAMs' insides not
       checked, density not run
     -
