======================================================
s10 and s11: sign-off of release 1.2, with spare cells
======================================================

Both judge the layout of run r26 (commit 72b6fcf, views 416fe14): release 1.1's block with 127
spare-cell clusters in its base layers, on the kit's standard-cell Liberty, revision 0.1.4, at
every corner, and the kit's SRAM Liberty. The configuration is release 1.1's but for where the
block's files are named (``signoff/csl.toml`` now names them, so that the metal-only
configuration can name its own).

s10 (layout r26)
================

``signoff run signoff/csl.toml --record -j 8 --out build/signoff/s10``: verdict SIGNOFF PASS, 30
checks passed, frozen, levels, faults and record not applicable; it wrote ``runs/signoff.csv``.
25 minutes, beside the metal-only trial's sign-off and the full DRC deck. A run with both
``--release`` and ``--record`` is refused by the sign-off ("CI and releases compare figures with
the record; write it in a run of your own"), and a release run before the record would compare
the figures with release 1.1's, so the record came first and the release bars are applied by the
release run s11 (``make signoff`` on a clean checkout). The report's lines, notes shortened:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
           note: the design has 94924 of the 228000 cells planned
   PASS  structure    7 of 7 items passed, 58 s
           note: unread inputs that are listed: 10
   PASS  bench        15 of 15 items passed, 131 s
   PASS  placement    3 of 3 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 172 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 181 s
   PASS  crossings    7 of 7 items passed, 185 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names 
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 397 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor
   PASS  electrical   19 of 19 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 446 s
   PASS  slack        42 of 42 items passed, 450 s
   PASS  corners      12 of 12 items passed, 451 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       7 of 7 items passed, 797 s
   PASS  constrained  19 of 19 items passed, 840 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  clocks       16 of 16 items passed, 840 s
   PASS  exceptions   3 of 3 items passed, 840 s
   PASS  sdc          23 of 23 items passed, 841 s
   PASS  routing      6 of 6 items passed, 968 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      22 of 22 items passed, 1011 s
   PASS  power        4 of 4 items passed, 1068 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  drc          3 of 3 items passed, 1135 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1287 s
           note: survivor 7 (all): rtl/seg_fit.sv:57: bit 8 of a constant inverted in 'token.azimuth + 13'd2048',
           note: survivor 17 (all): rtl/refit_engine.sv:320: gen_engine[3].u_engine.solve_count[4] inverted (Yosy
           note: survivor 95 (control): rtl/seg_fit.sv:78: u_seg_in.token_valid inverted as the condition of 'if 
           note: survivor 96 (control): rtl/refit_engine.sv:385: 'phase < 3'd6' stuck at 1 as the condition of 'e
   PASS  lvs          10 of 10 items passed, 1340 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  rtl          7 of 7 items passed, 1429 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor
           note: not a full proof: 736 of 48448 compare points rest on 20000 random cycles (gen_engine[0].u_engin
   PASS  ir           2 of 2 items passed, 1492 s
           note: static, with ideal supplies: VDD at the 307 points of power.sources; VSS at the 310 points of po
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csl: 30 passed; not applicable: frozen, levels, faults, record

The spare cells changed nothing in what the structure, equivalence, RTL, crossings, electrical,
gate simulation and LVS checks report against release 1.1: their inputs are tied, their outputs
open, and no check lists them.

Figures beside the recorded ones, from the same run:

.. code-block:: text

   slack, func, worst per corner   slow setup +0.1545 (u_refit_drain.buffer_read[0] to
                                        gen_engine[0] hold_m11[32]), hold +0.1312
                                   typ  setup +2.4249, hold +0.1320
                                   fast setup +3.0385, hold +0.0658 (scan data input of
                                        u_refit_drain.gen_buffer[1].slot_entry[29])
   slack, shift, worst             slow setup +4.0263, fast hold +0.0658
   recovery, removal               +3.5107 ns at slow (core reset), +0.1020 ns at fast
                                   (fabric_rst_n at the AHB registers)
   electrical, slow                worst data slew 0.919 ns (limit 1.0), no pin over a limit
   clocks                          15,068 clock pins; clock-pin slew 136.08 ps at typical (limit 150)
   power, typical, workload        158.74 mW: 65.86 in the SRAMs, 15.26 in the clock tree,
                                   49.88 sequential, 27.74 combinational, 0.03 leakage
   ir                              VDD 0.126% (1.51 mV), VSS 0.152% (1.83 mV), assumed chip grid
   placed cells, utilisation       125,068 placed cells; cells and SRAMs cover 67.98% of the core
   die                             6,118,113 um2 (goal: at most 6,118,114 um2, met)

Flow against sign-off: setup +0.150 against +0.1545 ns, hold +0.066 against +0.0658 ns, within 5 ps.

Current density on s10's currents (``make current-density SIGNOFF_OUT=build/signoff/s10``):
worst piece at 0.141 of its limit (VDD, Metal1 pin); its broken case (the same currents scaled until
the worst piece is 1.5 times its limit) caught.

s11 (commit df361bb, the release run)
=====================================

``make signoff`` on a clean checkout of df361bb, in a folder with no lock beside it, at eight
threads: 47 minutes 34 seconds of wall time on 15 cores, beside the full DRC deck (run d03) on
three of them. It rebuilt synthesis through GDS and the views: the placed, routed and final DEF
files byte-identical to r26's, the GDS equal to r26's but for its date stamps (the BGNLIB and
BGNSTR records), and the committed views equal to the rebuilt ones. ``signoff run
signoff/csl.toml --release``: SIGNOFF PASS, 30 checks passed, record among them (16 of 16: every
figure equal to s10's), lock not applicable (no lock folder beside the clone), and the die-area goal
met. Then every own script and broken case passed: route check, hand-off report, clock report at
every corner and mode, equivalence of the synthesized and routed netlists with the RTL (both
EQUIVALENT), scan shift through 16 chains and 14,800 flops in order, four-state reset, the
hand-off and clock cases, path groups and their case, current density (0.141) and its case, the
spare reach check and its case.

Full DRC deck (run d03)
=======================

``signoff run signoff/csl_full_drc.toml --only drc -j 3 --out build/signoff/d03`` on the r26
layout: the kit's full deck, extra rules included, 862 KLayout rules, 0 markers, 5,051 s. The GDS
held every shape and cell of the database. The SRAMs' insides are the kit's black boxes and density
was not checked, as in d01 and d02.
