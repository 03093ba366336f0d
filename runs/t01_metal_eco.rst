=================================================================
t01 and t02: a trial metal-only change on the release 1.2 layout
=================================================================

A trial of the metal-only change stage (``make metal-eco``, ``flow/metal_eco.tcl``) on a scratch
build of release 1.2's routed database (run r26, commit 72b6fcf), not a release. The change list
is ``flow/metal_eco_trial.changes`` (commit 8157ce0), the sign-off configuration
``signoff/csl_metal_eco.toml``.

The change
==========

Two function-preserving changes of the kind made after base tape-out, on spare cells only:

1. A gate cloned onto a spare of its kind to split its fanout. ``remap36855`` (``sg13g2_nor2_2``
   in the map and link logic in C1, at 1,288, 295 um) drives six loads on ``net28729``. The spare
   ``spare_c012_nor2_0`` (``sg13g2_nor2_1``, 30 um away) takes the gate's two inputs
   (``net30396`` and ``net38972``, freed from its tie cell) and drives a new net with three of the
   six loads (``_168172_/B2``, ``_168160_/A1``, ``_168107_/B2``).
2. A spare buffer that adds delay on the path with the least hold slack outside C2 and C3: the scan
   link from ``u_trk_out.skid_data[57]`` to the scan data input of ``gen_engine[2]``'s
   ``root_remainder[0]`` (+0.086 ns at the fast corner). ``spare_c073_buf2_0``, 129 um away,
   takes the link's net and drives the scan input alone. The least hold slack of all, +0.066 ns,
   is a scan link in C2, whose nearest spare buffer is 564 um away across the column gap; a
   buffer there would have loaded the launching flop with over a millimetre of wire, so it was
   not taken.

t01: the stage
==============

``make THREADS=4 metal-eco`` on the released database as ``make`` rebuilds it: 1 minute 28
seconds of wall time from reading the database to the GDS, netlist and timing at three corners
(the stage itself a few seconds: incremental global route about 1 s twice, detailed route 2.5 s).

.. code-block:: text

   metal eco: 11 commands, 8 nets routed again, 0 cells added, removed, resized or moved,
              0 router violations, 0 changed nets without wires
   Nets routed again: eco_clone_nor2, eco_hold_scd, net28729, net30396, net38972,
                      spare_c012_tielo_0_out, spare_c073_tielo_3_out, u_trk_out.skid_data[57]

Layers (``make metal-eco-layers``, ``scripts/gds_layer_diff.py``, the GDS against the released
one, layer by layer): 34 layers compared, 9 changed, all of them allowed: Metal1 (13 polygons of
difference, 1.59 um2), Via1 (13), Metal2 (28, 19.19 um2), Via2 (28), Metal3 (16, 24.01 um2), Via3
(6), Metal4 (6, 16.49 um2), Via4 (6), Metal5 (3, 32.53 um2). Activ, GatPoly, Cont, TopVia1,
TopMetal1 and every other layer are the same. The comparison took 6 minutes; its broken case
(``make metal-eco-layers-case``: the changed GDS with a 2 x 2 um rectangle added on Activ) failed
as it must: "Activ (1/0) differs, 2.85 um2" (the rectangle overlaps a cell's own Activ).

Timing (``flow/metal_eco_paths.tcl``, on each database with its own extraction): worst slack
through the driver of each changed net, and at the moved endpoint.

.. list-table::
   :header-rows: 1

   * - path
     - released
     - changed
   * - hold at ``root_remainder[0]`` scan input, fast, min RC
     - +0.086 ns
     - +0.172 ns
   * - setup at the same input, slow, max RC
     - +6.889 ns
     - +6.614 ns
   * - setup through the gate's first input (``net30396``), slow
     - +0.359 ns
     - +0.265 ns
   * - setup through the gate's second input and the clone (``net38972``, ``eco_clone_nor2``)
     - +0.459 ns
     - +0.289 ns
   * - setup through the gate's own output (``net28729``), slow
     - +0.459 ns
     - +0.460 ns
   * - block, slow setup / fast hold (final timing)
     - +0.150 / +0.066 ns
     - +0.150 / +0.066 ns

The clone is a single-drive NOR2 against the gate's double drive, 30 um off, and its inputs load
the gate's two input nets, so the paths through it lost 0.09 to 0.17 ns of setup, all with over
0.26 ns left. Splitting the fanout helped the gate's own output only by a picosecond, since its
six loads sit together 10 to 30 um away: a real fanout split pays where loads lie apart.

t02: sign-off of the change
===========================

``signoff run signoff/csl_metal_eco.toml``: every check of the block on the changed layout, and
the frozen check against the released database as ``make`` rebuilds it (``build/flow/eco/eco.def``).
Three attempts and a recording run:

- The first attempt (at 08:44, ``-j 4``, beside run s10 and the full DRC deck) was killed by the
  machine's out-of-memory handler after its crossings check; it gave no verdict.
- The second (``-j 8``, configuration of commit 0c5359f) passed the seven kept items of the frozen
  check and failed its nine layer items, ``layer/Metal1`` to ``layer/Metal5`` and ``layer/Via1``
  to ``layer/Via4``, each on exactly the trial's new wires and vias (for Metal1: "6 changes:
  eco_clone_nor2 (Via1_XY new at 1299.36 322.14), eco_hold_scd (...) ..."). The check holds the
  layers that ``layers`` names unchanged (the sign-off's help: what [frozen] names is unchanged),
  so the configuration now names the wiring layers that a metal-only change must not touch:
  Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 (commit 1102c93). That run was stopped there.
- The third (t02, commit 1102c93, ``-j 8``, 29 minutes): 30 checks passed, record failed with
  "runs/signoff.csv has no row for csl_metal_eco: run once with --record, and commit it", so the
  verdict was SIGNOFF FAIL. Its frozen check:

  .. code-block:: text

     PASS  frozen       12 of 12 items passed
           base_layers 0 changes, placement 0, ports 0, pins 0, pin_order 0, outline 0,
           clock_tree 0; layer/Cont 0, layer/TopVia1 0, layer/TopMetal1 0, layer/TopVia2 0,
           layer/TopMetal2 0
           figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
                    nets_rerouted 8

  and equiv (the changed netlist against the synthesized one) 6 of 6, rtl 7 of 7, structure,
  electrical, slack (setup +0.1545 ns, hold +0.0658 ns, the release's worst paths), clocks, lvs,
  drc (main rules, 0 markers), routing, gatesim, ir and power all passed.
- t03 (commit 1102c93, ``--record -j 12``, 28 minutes): verdict **SIGNOFF PASS**, 30 checks
  passed, rebuilt, levels, faults and record not applicable; frozen 12 of 12 as in t02 (0 cells
  added, removed, resized or moved, 8 nets rerouted); it wrote the configuration's 14 figures to
  ``runs/signoff.csv`` beside the block's (which it left as they were), so that a later run of the
  metal-only configuration is held to them. Setup +0.1545 ns and hold +0.0658 ns, the release's
  worst paths, which the change does not touch.
