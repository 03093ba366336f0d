=============================================
s05, s06 and s07: whole sign-off runs
=============================================

Both ran ``signoff run signoff/csl.toml --record -j 10`` on a build from a clean build folder,
every check in both modes (``func`` and ``shift``) at the slow, typical and fast corners, about 25
minutes each.

s05 (commit cc70d63, layout r06)
================================

Verdict SIGNOFF PASS, 30 checks, setup +0.2863 ns (SRAM ``u_table_a3`` read path), hold
+0.0775 ns (``u_map_link.u_bank1`` write enable, fast corner), power 155.5 mW, signal wire
6,311,800 um. The layout was replaced by r07 all the same: the router's repair warned that
switching neighbours could pull five core reset tree nets by up to 0.71 of the supply, which the
sign-off does not judge (record of runs r06 and r07). Its figures were not committed to
``runs/signoff.csv``.

s06 (commit d107d5c, layout r07)
================================

Verdict SIGNOFF PASS; it wrote ``runs/signoff.csv``. The report's lines, notes shortened:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
           note: the design has 94924 of the 228000 cells planned
   PASS  structure    7 of 7 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 122 s
   PASS  placement    3 of 3 items passed, 156 s
   PASS  bench        15 of 15 items passed, 168 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  macros       7 of 7 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  crossings    7 of 7 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 275 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  electrical   19 of 19 items passed, 330 s
   PASS  slack        42 of 42 items passed, 334 s
   PASS  corners      12 of 12 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 693 s
   PASS  constrained  19 of 19 items passed, 695 s
   PASS  clocks       16 of 16 items passed, 698 s
   PASS  gatesim      22 of 22 items passed, 699 s
   PASS  sdc          23 of 23 items passed, 702 s
   PASS  power        4 of 4 items passed, 824 s
   PASS  routing      6 of 6 items passed, 1108 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1289 s
           note: static, with ideal supplies: VDD at the 307 points of power.sources; VSS at the 310 points of power.sources
   PASS  mutants      2 of 2 items passed, 1292 s
   PASS  lvs          10 of 10 items passed, 1317 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1386 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1512 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 737 of 48448 compare points rest on 20000 random cycles (gen_engine[0].u_engine.scale_product[10], gen_engine[0].u_
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csl: 30 passed; not applicable: frozen, levels, faults, record

Figures beside the recorded ones, from the same run:

.. code-block:: text

   slack, func, worst per corner   slow setup +0.2755 (SRAM u_bank2 read), hold +0.1933
                                   typ  setup +2.4549, hold +0.1408
                                   fast setup +3.0725, hold +0.0835 (u_table_b3 address)
   slack, shift, slow              setup +6.0105, hold +0.1933
   output ports                    setup +1.1013 (scan_out[11], slow), hold +0.1640 (scan_out[14], fast)
   least slew slack                slow 0.167 ns (0.833 of 1.0 ns, a clock gate's scan enable)
                                   typ 0.309 ns, fast 0.278 ns (SRAM data inputs)
   IR drop, static                 VDD 0.142% (1.71 mV), VSS 0.132% (1.59 mV)
   power, typical, workload        155.3 mW: SRAMs 65.9, sequential 49.2, combinational 25.6,
                                   clock 14.7, leakage 0.03
   coverage                        lines 99.6% (1,123 of 1,127), branches 99.5% (404 of 406)
   mutants                         28 of 30 and 18 of 20, the four survivors of run f04
   goals                           die_area_um2 6.1181e+06 (at most 6.1181e+06), throughput 100

Supply current density
======================

``make current-density SIGNOFF_OUT=build/signoff/s06`` on the currents that s06 wrote, against
the kit's DC limits (SG13G2 Process Specification, Rev. 1.2, section 2.15, at 105 C, applied at
125 C unchanged):

.. code-block:: text

   layer            limit                               count   over   worst  where
   Metal1 grid      1.0 mA/um, 0.36 mA up to 0.36 um   979411      0  0.1952  VDD Metal1 (1134.1450, 1924.0200)-(1134.4050, 1924.0200): 0.08589 mA in 
   Via1 arrays      0.4 mA per cut                      10501      0  0.0327  VDD Via1 array (1135.200, 1924.020): 0.06548 mA in 5 cuts
   Via2 arrays      0.4 mA per cut                      10501      0  0.0327  VDD Via2 array (1135.200, 1924.020): 0.06548 mA in 5 cuts
   Via3 arrays      0.4 mA per cut                      10501      0  0.0327  VDD Via3 array (1135.200, 1924.020): 0.06548 mA in 5 cuts
   Metal4 grid      2.0 mA/um, 0.6 mA up to 0.3 um      11059      0  0.0360  VSS Metal4 (1122.3600, 1911.0000)-(1122.3600, 1920.2400): 0.1441 mA in 2
   Via4 arrays      0.4 mA per cut                      37647      0  0.0611  VDD Via4 array (89.160, 439.320): 0.1955 mA in 8 cuts
   Metal5 grid      2.0 mA/um, 0.6 mA up to 0.3 um      50823      0  0.0414  VDD Metal5 (86.6400, 439.3200)-(89.1600, 439.3200): 0.07446 mA in 0.90 u
   TopVia1 arrays   1.4 mA per cut                       6261      0  0.0197  VDD TopVia1 array (89.160, 439.320): 0.193 mA in 7 cuts
   TopMetal1 grid   15.0 mA/um                          12320      0  0.0059  VDD TopMetal1 (777.9600, 1849.9000)-(777.9600, 1859.9000): 0.5782 mA in 
   worst ratio 0.1952 at VDD Metal1 (1134.1450, 1924.0200)-(1134.4050, 1924.0200): 0.08589 mA in 0.44 um
   CURRENT DENSITY PASS

``make current-density-case`` scales the same currents until the worst piece is 1.5 times its
limit (by 7.684) and is caught (FAIL, Metal1 ratio 1.500).

s07 (commit 2180599, release 1.0)
=================================

``make signoff`` on a clean clone of commit 2180599 in an empty build folder: the flow rebuilt the
final layout byte for byte (``eco.def`` identical to run r07's), then ``signoff run
signoff/csl.toml --release`` said SIGNOFF PASS with 31 checks passed (record: 16 of 16 items, the
14 figures of s06 and both goals) and frozen, levels and faults not applicable; it ran the main DRC
rules as the release bars ask for a block of over 10,000 cells. The own scripts followed, each
passing: route check, hand-off report, clock report in six sessions, equivalence of both
netlists, scan shift, four-state reset simulation, the hand-off cases, path groups and its case,
current density (worst 0.1952) and its case. Wall time 39.5 minutes.
