=====================================================================
m01 to s13: release 1.3, the table-full flag as a metal-only change
=====================================================================

Release 1.3 puts a table-full flag into bit 43 of the marker word and a new value into the ID
register (block specification, "Track stream"; ``doc/release.rst``, "Release 1.3"), as a change on
release 1.2's routed database that touches only the signal layers. The RTL, model, bench and
four-state test changes are the patches in ``eco/``; the layout change is
``eco/table_full.changes``, written by ``scripts/table_full_changes.py`` from release 1.2's
layout (run r26, rebuilt by ``make``).

The plan
========

The patch needs four registers, one table-full bit for each entry of the track stream's marker
queue. The drain needs none (the head window's candidate count, already in its queue, gives the
flag as its bit 9), and the ID is a constant. The marker queue's registers are on the ungated core
clock and are written with an enable, so a spare flip-flop suits if it is on the ungated core
clock, with the enable put into its data path by a spare gate. Of the spare flip-flops within 400
um of the marker queue (the list's header has all 34), only those of cluster c061 (95 um) and
c050 (379 um) are on the ungated core clock; those of c072, c063, c073, c071, c060, c062, c074
and the rest are behind the engines' clock gates (``u_out_gate``, ``u_radius_gate``,
``u_scale_gate``, ``u_solve_gate``, ``u_hold_gate``), whose enables have nothing to do with the
marker queue. So the change takes both flip-flops of c061 and of c050, and moves no clock pin.

n01: the reference netlist against release 1.2's
================================================

``make eco-diff`` (``scripts/netlist_diff.py``, commit 40d102e): the patched copy's
synthesized netlist (99,793 cells, 14,804 registers) against release 1.2's (99,620 cells, 14,800
registers), endpoint by endpoint (register data, reset and clock pins, SRAM and clock-gate inputs,
output ports), in terms of register outputs by name, input ports and SRAM outputs. The synthesis
mapped unrelated logic differently (173 cells more), so cones are compared by function: 41,424
endpoints equal in structure, 7,249 equal by proof, 4 different, 0 undecided, 4 registers added,
52 seconds on 15 cores.

.. code-block:: text

   ahb_hrdata[0]            output  cells 34 -> 37, inputs 21 -> 21
   ahb_hrdata[1]            output  cells 38 -> 37, inputs 19 -> 19
   u_trk_out.skid_data[43]  D       cells 107 -> 115, inputs 72 -> 76, new: u_trk_out.markers_full[3:0]
   u_trk_out.trk_data[43]   D       cells 113 -> 121, inputs 73 -> 77, new: u_trk_out.markers_full[3:0]
   added: u_trk_out.markers_full[0] to [3], D cones of 131 to 133 cells on the drain's queue entries'
          count bits, its head pointer and the marker queue's tail pointer; no reset

That is exactly the expectation ``eco/table_full_diff.txt``, so the change list has four
registers to make and four cones to cut. Its case (``make eco-diff-case``: the changed netlist
with one NAND2 in the segment fit turned into an AND2) fails as it must:
"u_seg_fit.s1_tangent_sin[1] differs with gate _108690_ turned from NAND2 into AND2".

m01: first change list
======================

``make THREADS=8 eco-layout`` with the first list (commit 1f518ce): 117 commands, 64 nets routed
again, 0 cells added, removed, resized or moved, 0 router violations, 0 antenna violations on
the changed nets, 1.8 minutes. Block timing as before (setup +0.151 ns slow, hold +0.066 ns
fast). Two things were wrong:

- The full flag was taken from the NAND3 that computes it (``_052171_``) into a ``buf_8`` 91 um
  away, and the NAND3's own path to the candidate accumulator lost 0.31 ns (+0.462 to
  +0.154 ns at slow). The list now takes its buffered copy (``net11962``) into a ``buf_2``:
  +0.462 to +0.473 ns.
- A partial sign-off of the changed layout (``--only`` the logic, layout and timing checks, 13.8
  minutes) passed frozen 12 of 12, equiv, rtl, routing, antenna and slack, and failed
  electrical:

  .. code-block:: text

     fail slew/func/slow_1p08V_125C: 12 pins over; worst spare_c050_aoi21_0/A2 1.144 ns (at most 1),
          _124128_/B2 1.144 ns (at most 1)

  The selects of marker entries 2 and 3 are NOR2 outputs (``_039315_``, ``_039313_``) that now
  also drove 355 um of wire to cluster c050. The list now buffers them with c061's ``buf_2`` and
  ``buf_8``, 29 and 37 um from their drivers.

m02: the change list of release 1.3
===================================

Commit bc4cc12: 123 commands, 28 spare cells, 66 nets routed again, 0 router violations, 0
antenna violations on the 66 changed nets, 1.7 minutes.

.. code-block:: text

   metal eco: 123 commands, 66 nets routed again, 0 cells added, removed, resized or moved,
              0 router violations, 0 changed nets without wires, 0 changed nets with antenna violations
   eco.odb at the slow corner with eco_slow.spef   setup +0.151 ns  hold +0.130 ns
   eco.odb at the fast corner with eco_fast.spef   setup +3.039 ns  hold +0.066 ns

A partial sign-off on it (frozen, electrical, slack, antenna, routing; 10.5 minutes) passed all
five; electrical 19 of 19.

Own checks on the changed layout, all passing: equivalence of the reference netlist and of the
changed layout's netlist with the patched RTL (``make eco-equiv``, 2.5 minutes, "EQUIVALENT" for
both, registers free, with ``scan_en`` and ``test_mode`` held at 0); scan shift through the 16
chains of ``eco/table_full_scan_chains.txt`` (14,804 flops in order, 162,844 checks); four-state
reset on the patched RTL; hand-off report (clock trunks, padding, reserved tracks and TopMetal2
all PASS); clock report at every corner and mode (slow, max RC: insertion 2.350 ns, skew 0.304
ns over late arrivals and 0.563 ns from the earliest early to the latest late, as release 1.2);
antenna case ``antenna_stub`` caught (a 600 um Metal2 stub on ``eco_flag_high``: ratio 497
against 200).

Layers against release 1.2's GDS (``make eco-layers``): 34 layers compared, 9 changed, none
outside the allowed ones.

.. list-table::
   :header-rows: 1

   * - layer
     - polygons of difference
     - area (um2)
   * - Metal1 (8/0)
     - 254
     - 8.81
   * - Via1 (19/0)
     - 157
     - 4.69
   * - Metal2 (10/0)
     - 2,069
     - 210.70
   * - Via2 (29/0)
     - 411
     - 11.13
   * - Metal3 (30/0)
     - 713
     - 426.90
   * - Via3 (49/0)
     - 76
     - 2.74
   * - Metal4 (50/0)
     - 256
     - 457.04
   * - Via4 (66/0)
     - 38
     - 1.37
   * - Metal5 (67/0)
     - 65
     - 443.99

Activ, GatPoly, Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 are the same.

Touched paths
-------------

Worst slack through the driver of each changed net (``flow/metal_eco_paths.tcl``), on release
1.2's database and on the changed one, each with its own extraction; setup at slow with max RC,
hold at fast with min RC.

.. list-table::
   :header-rows: 1

   * - path
     - setup 1.2 / 1.3 (ns)
     - hold 1.2 / 1.3 (ns)
   * - track word bit 43 into ``trk_data[43]`` and ``skid_data[43]``
     - +2.282 / +1.767
     - +0.361 / +0.355
   * - head window's count bit 9 (``net11962``), its own worst path
     - +0.462 / +0.473
     - +0.514 / +0.507
   * - full flag into the flag registers (worst of four, ``spare_c061_dff_1``)
     - new / +1.399
     - new / +0.265
   * - marker entry 2 and 3 enables (``net13730``, ``net18109``)
     - +1.601 / +1.110, +1.795 / +1.465
     - +0.394 / +0.480, +0.415 / +0.516
   * - selects of entries 2 and 3 (``_039315_``, ``_039313_``)
     - +2.954 / +1.767, +2.931 / +2.030
     - +0.515 / +0.537, +0.486 / +0.531
   * - ID bits, ``ahb_hrdata[0]`` and ``[1]``
     - +8.001 / +7.828, +7.830 / +7.655
     - +0.261 / +0.308, +0.241 / +0.298
   * - scan links into and out of the flag registers, least of the old links they replace / of
       the new ones
     - not reported / +6.637 at least
     - +0.178 / +0.131
   * - block (final timing of the stage)
     - +0.150 / +0.151
     - +0.066 / +0.066

No path missed, so no spare buffer was needed for timing.

f05 to f07: the patched bench
=============================

f05, the patched bench on release 1.2's RTL (a scratch copy with only the bench patch applied,
built as the sign-off builds the bench): 4 of the 12 runs fail, workload, limits, ahb and
table_full; the first lines of table_full:

.. code-block:: text

   [1985.3 ns] CHECK FAILED: read of 000:  OKAY 43534c31, expected OKAY 43534c32
   [17487.1 ns] CHECK FAILED: window 1: marker wn=1 tracks=512 reason=0 full=0, expected table-full flag 1
   BENCH FAIL (35 errors)

f06, ``signoff run signoff/csl_table_full.toml --only design,bench`` on the patched copy: design
14 of 14, bench 16 of 16, all 12 runs BENCH PASS in 1.24 s of simulation (the new run
``table_full`` 34,664 core cycles). f07, ``--only coverage,mutants``: lines 99.6% (1,124 of
1,128), branches 99.5% (404 of 406), the same four lines of ``cdc_stat.sv`` missed as in release
1.2; mutants 28 of 30 and 18 of 20, the same four survivors as run s10 (``runs/f01_mutants.rst``).
No mutant of the draw falls on a line that the RTL patch changed. Those lines got five faults
planted by the sign-off instead (run f08).

s12: sign-off of the change
===========================

``signoff run signoff/csl_table_full.toml --record -j 12`` at commit 95263b2 on the layout of
m02, 21.6 minutes: **SIGNOFF PASS**, 31 checks passed, levels, faults and record not applicable;
it wrote the configuration's 14 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       12 of 12 items passed
         base_layers 0 changes, placement 0, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0,
         layer/Cont 0, layer/TopVia1 0, layer/TopMetal1 0, layer/TopVia2 0, layer/TopMetal2 0
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 71
   PASS  equiv        6 of 6     PASS  rtl          7 of 7     PASS  gatesim     24 of 24
   PASS  goals        6 of 6     PASS  rebuilt      6 of 6     PASS  electrical  19 of 19
   figures: setup_slack_ns=0.15509 hold_slack_ns=0.065815 power_mw=158.74 synth_cells=99779

The frozen check counts 71 nets rerouted against the stage's 66: the router also moved five
neighbouring nets' wires, on the signal layers. Equiv compares the changed layout with the
patched copy's synthesized netlist, rtl with the patched RTL, and gatesim runs all 12 bench runs
on both netlists from four starts each. IR drop 0.126% and 0.152%, DRC 0 markers (590 rules of
the main deck), LVS clean, antennas and routing clean, the committed views of
``views/release_1.3`` equal to the rebuilt ones.

g01: the gate-level runs on release 1.2's layout
================================================

``signoff run signoff/csl_table_full.toml -D layout=build/flow --only gatesim``: the patched
bench on release 1.2's routed netlist (and on the patched reference netlist), 5.1 minutes. It
fails as it must, on the final netlist only, in the same four runs from every start:

.. code-block:: text

   FAIL  gatesim      20 of 24 items passed
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (7 errors), after:
              [33022.4 ns] CHECK FAILED: window 3 with 512 candidates: marker wn=3 tracks=512 reason=0 full=0
         fail final/test=table_full: ... [17487.1 ns] CHECK FAILED: window 1: marker wn=1 tracks=512
              reason=0 full=0, expected table-full flag 1

The gate-level simulation of the changed layout is the sign-off's own gatesim check (run s12,
24 of 24), so no other gate-level bench was written.

f08: faults on the changed lines
================================

``signoff run signoff/csl_table_full.toml --only faults``, 7.5 minutes: 5 of 5 faults caught,
each planted in a copy of the patched RTL.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - flag written into the head entry, not the tail
     - run table_full: "window 8: marker wn=8 tracks=512 reason=0 full=0, expected table-full flag 1"
   * - the drain's live flag sent in place of the queued one
     - run workload: "window 3 with 512 candidates: marker wn=3 tracks=512 reason=0 full=0"
   * - a sticky flag (an entry's bit never cleared)
     - run workload: "window 7 with 22 candidates: marker wn=7 tracks=22 reason=0 full=1"
   * - flag set at 511 candidates
     - run table_full: "window 3: marker wn=3 tracks=511 reason=0 full=1, expected table-full flag 0"
   * - ID of release 1.2
     - run ahb: "read of 000:  OKAY 43534c31, expected OKAY 43534c32"

s13: the release run
====================

``make THREADS=8 signoff`` on a clean clone of b8772b9 (build folder empty, beside the lock), 79.1
minutes of wall time, the first 22 minutes beside a CI run of the same commit (28 of 28 steps
passed, 21.8 minutes), exit 0:

- Release 1.2 rebuilt from the committed files: ``place.def``, ``route.def`` and ``eco.def``
  byte for byte as run r26's. ``signoff run signoff/csl.toml --release``: **SIGNOFF PASS**, 31
  checks (lock among them), frozen, levels and faults not applicable, record 16 of 16. Its own
  scripts and cases all passed (route check, hand-off and clock reports, equivalence, scan shift
  of 14,800 flops, four-state reset, hand-off cases, path groups and case, current density and
  case, spare reach and case).
- Release 1.3 made again on it: the changed ``eco.def`` byte for byte as m02's, the GDS equal
  but for its date stamps, the views equal to ``views/release_1.3``. ``signoff run
  signoff/csl_table_full.toml --release``: **SIGNOFF PASS**, 33 checks (lock, frozen 12 of 12,
  faults 5 of 5 and record 16 of 16 among them), levels not applicable. Its own scripts all
  passed: equivalence of both netlists with the patched RTL, scan shift of 14,804 flops,
  four-state reset, hand-off and clock reports, the GDS layers (9 changed, none outside Metal1 to
  Metal5 and Via1 to Via4), and the antenna case.

Not run or weak
===============

- The bench checks the port alone, so the directed cases of queued markers infer from queue
  depths which queue holds a record.
- The kit's extra DRC rules were not run on the changed layout (the main deck was, in s12); release
  1.2's full deck (run d03) does not cover the new wires.
- The netlist comparison (run n01) is combinational: registers are matched by name, so a
  difference that shows only in unreachable states would be reported as one.
