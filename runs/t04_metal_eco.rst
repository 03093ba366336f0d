=======================================================
t04: a trial metal-only change on release 2.0's layout
=======================================================

A trial of the metal-only change stage (``make metal-eco``, ``flow/metal_eco.tcl``) on release
2.0's layout (run r33), as ``make`` builds it in ``build/flow``. It is not a release. Release
1.2's trial list named nets and cells that this layout no longer has, so the list
``flow/metal_eco_trial.changes`` was written again from queries on a copy of the released
database, with the same two kinds of change. The sign-off configuration is
``signoff/csl_metal_eco.toml``. Layout r33 was not released, and run t05 repeats the
trial on release 2.0's layout (run r34).

The change
==========

1. A gate cloned onto a spare of its kind to split its fanout. Of the 188 NOR2 gates with five or
   more loads and a spare NOR2 within 100 um, we took one whose loads lie in two groups, since
   run t01 showed that a split pays only where the loads lie apart. ``_113209_``
   (``sg13g2_nor2_2`` in ``u_seg_fit``'s sine table decode, at 196, 546 um) drives ``_027457_``
   to ``_123822_`` and ``_123831_`` 35 to 47 um away, and to ``_113210_``, ``_113211_`` and
   ``_113304_`` 95 to 202 um to the west. The spare ``spare_c022_nor2_0`` (``sg13g2_nor2_1``,
   89 um west of the gate) takes the gate's inputs ``net30261`` and ``net21369`` and drives the
   western three on ``eco_clone_nor2``.
2. A spare buffer that adds delay on the path with the least hold slack outside C2 and C3. That
   path is the segment input ``seg_data[21]``, from its input buffer ``input26119`` at the west
   edge (y = 1,060 um) over 448 um of wire to the D input of ``u_seg_in.in_segment[21]``, with
   +0.090 ns at the fast corner. ``spare_c040_buf2_0``, 111 um from the flop, takes ``net26119``
   and drives the D input alone on ``eco_hold_d``. The least hold slack of all, +0.086 ns, is a
   scan link into ``u_cand_accum.add_stage[151]`` in C3, whose nearest spare buffer is 504 um away.

The stage
=========

``make THREADS=4 metal-eco`` took 1 minute 28 seconds from reading the database to the GDS,
netlist and timing at three corners. Incremental global routing took under a second twice and
detailed routing 2.3 seconds.

.. code-block:: text

   metal eco: 11 commands, 8 nets routed again, 0 cells added, removed, resized or moved,
              0 router violations, 0 changed nets without wires, 0 changed nets with antenna violations
   Nets routed again: _027457_, eco_clone_nor2, eco_hold_d, net21369, net26119, net30261,
                      spare_c022_tielo_0_out, spare_c040_tielo_3_out

``make metal-eco-layers metal-eco-layers-case metal-eco-case metal-eco-antenna-case`` took
8 minutes 37 seconds, most of it the GDS comparison. 9 of 33 layers changed, all of them allowed:
Metal1 (37 polygons of difference, 1.73 um2), Via1 (27), Metal2 (192, 125.36 um2), Via2 (59),
Metal3 (111, 30.22 um2), Via3 (25), Metal4 (105, 108.11 um2), Via4 (17) and Metal5 (28,
75.81 um2). The rectangle on Activ was caught ("Activ (1/0) differs, 2.34 um2"), and so was the
list that resizes a cell ("line 5 'resize spare_c000_buf2_0 sg13g2_buf_4' would resize a cell").

The antenna case failed before it could plant its stub:

.. code-block:: text

   Error: antenna_stub.tcl, 24 antenna case: eco_clone_nor2 has 3 gate loads, the case needs one

The case builds its stub from a net's one gate, and the clone drives three, as it did in release
1.2's list. Run by hand on the same database with ``NET=eco_hold_d``, which has one gate, the case
was caught: "antenna case: 1 violating nets: eco_hold_d", Metal2 cumulative ratio 531.67 against
200. So ``make metal-eco-antenna-case`` fails with this list until the case takes a net with one
gate or picks one gate of the net.

Timing from ``flow/metal_eco_paths.tcl``, each database with its own extraction. Each row gives
the worst slack through the driver of a changed net. The clone's row before the change is the
worst path through one of its three loads.

.. list-table::
   :header-rows: 1

   * - path
     - released
     - changed
   * - hold at ``in_segment[21]`` D, fast, min RC
     - +0.090 ns
     - +0.198 ns
   * - setup at the same input, slow, max RC
     - +3.025 ns
     - +2.681 ns
   * - setup through the gate's output (``_027457_``)
     - +2.556 ns
     - +2.831 ns
   * - setup through the clone (``eco_clone_nor2``)
     - +2.640 ns
     - +2.474 ns
   * - setup through the gate's inputs (``net30261``, ``net21369``)
     - +2.510, +2.427 ns
     - +2.417, +2.360 ns
   * - block, slow setup / fast hold (final timing)
     - +0.201 / +0.086 ns
     - +0.201 / +0.086 ns

The gate's own net shrank from 258 to 49 um of wire, and its output slew at the slow corner fell
from 0.420 to 0.138 ns, so the paths through the two loads that it kept gained 0.28 ns. The clone
is a single-drive NOR2 with 132 um of wire, and its inputs add 59 and 75 um to the gate's input
nets, so the paths through the clone lost 0.17 ns and those through the inputs 0.07 to 0.09 ns.
On the hold path the input buffer (``sg13g2_buf_1``) now drives 503 um to the spare buffer, which
lies 80 um east of the old route, and its slew at the slow corner rose from 0.354 to 0.521 ns,
against the limit of 1.0 ns. The buffer added 0.108 ns of hold and took 0.344 ns of setup,
which leaves 2.68 ns.

Sign-off
========

``signoff run signoff/csl_metal_eco.toml --out build/signoff/t04 -j 4`` took 40 minutes.
The verdict was **SIGNOFF FAIL**, with 30 checks passed, record failed, and rebuilt, levels and
faults not applicable. The frozen check passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 1114 s
         base_layers 0 changes, placement 0, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0,
         layer/Cont 0, layer/TopVia1 0, layer/TopMetal1 0, layer/TopVia2 0, layer/TopMetal2 0
         figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

Nine nets were rerouted against the stage's eight. The ninth is ``_035207_``, a 2 um connection
from ``_120963_`` to ``_120981_`` at 105, 708 um, which the detailed router moved partly onto
Metal3 to make room for the new route of ``net26119``. Its pins and their order are unchanged,
but the stage's report does not list such a neighbour.

The record check compares the figures with the row that run t03 wrote for release 1.2's layout:

.. code-block:: text

   FAIL  record       12 of 16 items passed, 0 s
         fail cell_area_um2: 2.0092e+06, recorded as 1.9542e+06 (within 3.91e+04)
         fail excepted_endpoints: 5642, recorded as 5506 (within 0.02)
         fail power_mw: 135.96, recorded as 158.74 (within 3.17)
         fail wire_length_um: 6.5734e+06, recorded as 6.2889e+06 (within 1.26e+05)

All four differences come from the new base layers. The sign-off of the released layout (run
s14) gave 2.0092e+06 um2, 5642 endpoints, 135.95 mW and 6.5731e+06 um, and the change adds
about 0.01 mW and a few hundred um of wire to these. The configuration's row needs a run with ``--record`` once
the trial is accepted on this layout. That run was not made here.

The IR feed points in the shared checks were moved onto release 2.0's TopMetal1 straps while the
run went on, and the ir check used the new ones (300 VDD and 310 VSS points). Every other check
passed, among them equiv (14,804 of 14,804 registers), rtl, bench, gatesim,
electrical (worst slew 0.920 ns against 1.0), antenna (0 nets), routing (0 violations, 0 opens),
drc (590 rules, 0 markers), lvs, ir (0.184% on VDD) and slack. Setup is +0.2004 ns and hold
+0.0860 ns, both on the release's own worst paths, which the change does not touch.

Open
====

- ``make metal-eco-antenna-case`` fails on this list (above). The case was seen to catch a stub
  only when run by hand on ``eco_hold_d``.
- The record check fails until the configuration's figures are recorded for release 2.0.
- The list names the spare clusters of run r33's layout. Layout r34 is placed from a new spare
  table, in which clusters c022 and c040 lie elsewhere, so the list must be written again on it.
