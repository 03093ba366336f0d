=======================================================
t05: a trial metal-only change on release 2.0's layout
=======================================================

A trial of the metal-only change stage (``make metal-eco``, ``flow/metal_eco.tcl``) on release
2.0's layout (run r34), as ``make`` builds it in ``build/flow``. It is not a release. It repeats
run t04, which was made on layout r33, with the same two kinds of change chosen the same way.
Layout r34 is placed from a new spare table, so the list ``flow/metal_eco_trial.changes`` was
written again from queries on a copy of the released database and its fast-corner extraction.
The sign-off configuration is ``signoff/csl_metal_eco.toml``.

The change
==========

1. A gate cloned onto a spare of its kind to split its fanout. We looked for a NOR2 with five or
   more loads in two groups and a spare NOR2 within 100 um next to the group away from the gate.
   ``_106027_`` (``sg13g2_nor2_2`` in ``u_seg_fit``'s cosine table decode, at 35, 656 um on the
   west edge) drives six loads on ``_020275_``. Three lie 23 to 44 um north of it (``_106028_``,
   ``_106064_``, ``_106132_``) and three 46 to 87 um to the east (``_106029_``, ``_120715_``,
   ``_133276_``). The spare ``spare_c044_nor2_0`` (``sg13g2_nor2_1``, 72 um east of the gate)
   takes the gate's inputs ``net30134`` and ``net36920`` and drives the eastern three on
   ``eco_clone_nor2``.
2. A spare buffer that adds delay on the data path with the least hold slack outside C2 and C3.
   That path is the AHB write data ``ahb_hwdata[4]`` through its select gate ``_096881_`` into the
   D input of ``u_ahb_regs.shadow[29]`` at the south edge, with +0.096 ns at the fast corner.
   ``spare_c001_buf2_0``, 95 um north-west of the flop, takes ``_011129_`` and drives the D input
   alone on ``eco_hold_d``.

Paths with less hold slack were passed over. Three SRAM control pins of ``u_map_link``
(``u_bank3`` A_MEN +0.079 ns and A_REN +0.081 ns, ``u_bank1`` A_MEN +0.087 ns) are memory
controls, each already behind a hold delay cell. The least of the registers, +0.089 ns, is a scan
link in C2 whose nearest spare buffer is 292 um away. Scan links outside the channels have +0.093
to +0.095 ns, and we first took two of them (into ``u_trk_out.markers[2][7]`` and
``gen_engine[0]``'s ``radius_count[6]``, spare buffers 97 and 46 um away). Both went through the
stage with 0 router violations, but ``make metal-eco-antenna-case`` failed on each with "the check passed the stub
on eco_hold_d", because its stub does not touch a scan input (see Open). By hand on a D input
(``_011129_``) it was caught, so the hold change goes on the least D path.

The stage
=========

``make THREADS=4 metal-eco`` took 1 minute 54 seconds from reading the database to the GDS,
netlist and timing at three corners. Incremental global routing took 1.2 seconds twice and
detailed routing 3.0 seconds.

.. code-block:: text

   metal eco: 11 commands, 8 nets routed again, 0 cells added, removed, resized or moved,
              0 router violations, 0 changed nets without wires, 0 changed nets with antenna violations
   Nets routed again: _011129_, _020275_, eco_clone_nor2, eco_hold_d, net30134, net36920,
                      spare_c001_tielo_3_out, spare_c044_tielo_0_out

``make metal-eco-layers`` and ``make metal-eco-layers-case`` took 4 minutes 25 seconds each, run
side by side. 9 of 33 layers changed, all of them allowed:

.. list-table::
   :header-rows: 1

   * - layer
     - polygons of difference
     - area (um2)
   * - Metal1, Via1
     - 11, 14
     - 0.70, 0.29
   * - Metal2, Via2
     - 163, 40
     - 22.52, 1.44
   * - Metal3, Via3
     - 101, 19
     - 37.93, 0.69
   * - Metal4, Via4
     - 43, 9
     - 34.07, 0.32
   * - Metal5
     - 14
     - 43.14

Activ, GatPoly, Cont, TopVia1, TopMetal1 and every other layer are the same. All three cases were
caught:

.. code-block:: text

   case activ_added: caught, Activ (1/0) differs, 2.34 um2
   case metal_eco_resize: caught, metal eco: refused, line 5 'resize spare_c000_buf2_0 sg13g2_buf_4'
        would resize a cell
   case antenna_stub: caught, antenna case: 1 violating nets: eco_hold_d, cumulative area ratio
        531.67, required ratio: 200.00 (Cumulative area) (VIOLATED)

Timing from ``flow/metal_eco_paths.tcl``, each database with its own extraction. Each row gives
the worst slack through the driver of a changed net. The clone's row before the change is the
worst path through the gate's output.

.. list-table::
   :header-rows: 1

   * - path
     - released
     - changed
   * - hold at ``shadow[29]`` D, fast, min RC
     - +0.096 ns
     - +0.218 ns
   * - setup at the same input, slow, max RC
     - +10.002 ns
     - +9.551 ns
   * - setup through the gate's output (``_020275_``)
     - +1.156 ns
     - +1.190 ns
   * - setup through the clone (``eco_clone_nor2``)
     - +1.156 ns
     - +2.404 ns
   * - setup through the gate's inputs (``net30134``, ``net36920``)
     - +1.156, +1.466 ns
     - +1.190, +1.403 ns
   * - hold through the gate, the clone and the inputs, fast
     - +0.712 to +0.826 ns
     - +0.728 to +0.842 ns
   * - block, slow setup / fast hold (final timing)
     - +0.179 / +0.079 ns
     - +0.179 / +0.079 ns

The worst path through the gate ends at ``u_seg_fit.u_cos_rom.data[2]``, one of the loads that it
kept, and gained 0.034 ns now that the gate drives three loads in place of six. The clone's worst path ends at
``data[5]`` with 2.40 ns left. The clone's inputs load ``net36920`` a little more, which cost its
paths 0.063 ns. The buffer added 0.122 ns of hold at ``shadow[29]`` and took 0.45 ns of its setup,
which leaves 9.55 ns. The block's worst setup and hold are on the release's own paths (hold at the
``u_bank3`` A_MEN pin), which the change does not touch. The slow-corner report also lists one
pin over its fanout limit, ``fanout30150/X`` with 9 loads against 8 (see Sign-off).

Sign-off
========

``signoff run signoff/csl_metal_eco.toml --record --out build/signoff/t05 -j 4`` took 44
minutes. The verdict was **SIGNOFF FAIL**, with 29 checks passed, electrical failed, and rebuilt,
levels, faults and record not applicable. The frozen check passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 706 s
         base_layers 0 changes, placement 0, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0,
         layer/Cont 0, layer/TopVia1 0, layer/TopMetal1 0, layer/TopVia2 0, layer/TopMetal2 0
         figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8

The electrical check failed on fanout, in both modes at every corner:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 1611 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout30150/X 9 (at most 8)
         fail fanout/func/typ_1p20V_25C: 1 pins over; worst fanout30150/X 9 (at most 8)
         fail fanout/func/fast_1p32V_m40C: 1 pins over; worst fanout30150/X 9 (at most 8)
         fail fanout/shift/slow_1p08V_125C: 1 pins over; worst fanout30150/X 9 (at most 8)
         fail fanout/shift/typ_1p20V_25C: 1 pins over; worst fanout30150/X 9 (at most 8)
         fail fanout/shift/fast_1p32V_m40C: 1 pins over; worst fanout30150/X 9 (at most 8)

``fanout30150`` drives ``net30134``, the gate's first input, which had eight loads in the released
layout. The clone's A input is the ninth. The stage's own slow-corner timing report lists the same
pin under "max fanout", and that was missed before the sign-off was started. The slew and
capacitance items passed (worst slew 0.949 ns against 1.0 ns).

Every other check passed, among them equiv (14,804 of 14,804 registers), rtl, bench, gatesim,
antenna (0 nets), routing (0 violations, 0 opens of 126,692 nets), drc (590 rules, 0 markers),
lvs, ir (0.152% on VDD, 0.187% on VSS) and slack. Setup is +0.1797 ns and hold +0.0790 ns, both on
the release's own worst paths. The run wrote the configuration's 14 figures to
``runs/signoff.csv`` as the rows of ``csl_metal_eco``, among them power 135.83 mW, cell area
1.9996e+06 um2 and wire length 6.5346e+06 um. They come from a run that failed.

Open
====

- The clone must go on a gate whose input nets have at most seven loads. A list that clones
  ``_113241_`` (``sg13g2_nor2_2`` in ``u_seg_fit``'s sine table decode, six loads in two groups
  95 um apart, spare ``spare_c026_nor2_0`` 28 um away, input nets with six and five loads) in
  place of ``_106027_``, with the same hold change, went through the stage with 8 nets routed
  again, 0 router violations and no fanout, slew or capacitance violation. Its clone path has
  +3.25 ns of setup. It was not signed off, and the list and the recorded rows stay as this run
  made them.
- The antenna case places its stub's via at the average of the pin's shapes. The scan input
  (``SCD``) of ``sg13g2_sdfrbpq_1`` is a U of four rectangles, and that point (2.20, 1.39 um in
  the cell) lies on none of them, so the stub never reaches the pin and the check has nothing to
  find. Until the case places its via on a shape of the pin, ``eco_hold_d`` must end at a pin
  like D, which is a single rectangle.

Run t06 made that change in place of this one and signed it off (SIGNOFF PASS, 30 checks).
