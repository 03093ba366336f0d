====================================
Moonbow-CSL release 1.0
====================================

Release 1.0 of ``csl``, the curler segment linker, is commit 2180599 on main. It holds the block of the final layout (run r07, layout commit d107d5c) with its
records. Commits after it on main only add records and documents, and leave the RTL, constraints,
flow, configuration and views as they are.

What the release holds
======================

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
=======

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
================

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
- The flow's copy of the standard-cell libraries is the one the sign-off reads; the kit's own copy
  reads the worst path about 0.20 ns slower, and the block was not signed off against it.

How to rebuild
==============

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
