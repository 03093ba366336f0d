=================================================
s08 and s09: sign-off of release 1.1 on 0.1.4
=================================================

Both judge the layout of run r15 (commit 063d013, views 226fcf8), with every corner on the kit's
standard-cell Liberty, revision 0.1.4, and the kit's SRAM Liberty.

Which Liberty files the sign-off read
=====================================

The ``[[corner]]`` entries of ``signoff/csl_common.toml`` name the kit's files. In s08, the
scripts of every step that reads Liberty (``timing/MODE/CORNER/sta.tcl`` in both modes at the
three corners, ``crossings/MODE``, ``power/``) name only these:

.. code-block:: text

   $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
   $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

and the power step a copy of the kit's typical SRAM file, ``power/macro0.lib``, that differs from
it only in one arc's timing type. No script of s08 names the flow platform's ``lib`` folder.

Release 1.0's sign-off (s06) read the flow platform's standard-cell files, revision 0.1.3, and for
the SRAM a copy of the platform's SRAM file in which the sign-off had written the quoted read data
``max_capacitance`` (``"6.4e-14"``) as the kit's ``0.064``; with that line so corrected, the
platform's SRAM files equal the kit's, so both releases were timed with the same SRAM tables.

s08 (commit 226fcf8, layout r15)
================================

``signoff run signoff/csl.toml --record -j 10 --out build/signoff/s08``: verdict SIGNOFF PASS, 30
checks passed, frozen, levels, faults and record not applicable; it wrote ``runs/signoff.csv``.
21 minutes. The report's lines, notes shortened:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
           note: the design has 94924 of the 228000 cells planned
   PASS  structure    7 of 7 items passed, 61 s
           note: unread inputs that are listed: 10
   PASS  placement    3 of 3 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 256 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        15 of 15 items passed, 256 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 310 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    7 of 7 items passed, 316 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  macros       7 of 7 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  electrical   19 of 19 items passed, 422 s
   PASS  slack        42 of 42 items passed, 425 s
   PASS  corners      12 of 12 items passed, 426 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  gatesim      22 of 22 items passed, 575 s
   PASS  power        4 of 4 items passed, 674 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  constrained  19 of 19 items passed, 720 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  clocks       16 of 16 items passed, 721 s
   PASS  exceptions   3 of 3 items passed, 721 s
   PASS  sdc          23 of 23 items passed, 721 s
   PASS  routing      6 of 6 items passed, 891 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 1134 s
           note: survivor 7 (all): rtl/seg_fit.sv:57: bit 8 of a constant inverted in 'token.azimuth + 13'd2048', in the logic of u_seg_fit.center_azimut
           note: survivor 17 (all): rtl/refit_engine.sv:320: gen_engine[3].u_engine.solve_count[4] inverted (Yosys's $dff, pin Q, bit 4 of 9)
           note: survivor 95 (control): rtl/seg_fit.sv:78: u_seg_in.token_valid inverted as the condition of 'if (token_valid) begin', in the logic of u_
           note: survivor 96 (control): rtl/refit_engine.sv:385: 'phase < 3'd6' stuck at 1 as the condition of 'end else if (phase < 3'd6) begin', in the
   PASS  ir           2 of 2 items passed, 1155 s
           note: static, with ideal supplies: VDD at the 307 points of power.sources; VSS at the 310 points of power.sources
   PASS  lvs          10 of 10 items passed, 1169 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1249 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1410 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 737 of 48448 compare points rest on 20000 random cycles (gen_engine[0].u_engine.scale_product[10], gen_engine[0].u_eng
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csl: 30 passed; not applicable: frozen, levels, faults, record

Figures beside the recorded ones, from the same run:

.. code-block:: text

   slack, func, worst per corner   slow setup +0.1601 (SRAM u_bank2 read), hold +0.1797
                                   typ  setup +2.3740, hold +0.1316
                                   fast setup +3.0456, hold +0.0801 (scan data input of
                                        u_map_link.c_token[61])
   slack, shift, slow              setup +3.3203, hold +0.1796
   recovery, removal               recovery +2.885 (slow), removal +0.108 (fast, fabric_rst_n)
   output ports                    setup +1.3673 (scan_out[9], slow), hold +0.1855 (ahb_hrdata[20], fast)
   least slew slack                slow 0.053 ns (0.947 of 1.0 ns), typ 0.308 ns, fast 0.278 ns
   IR drop, static                 VDD 0.140% (1.68 mV), VSS 0.154% (1.85 mV)
   power, typical, workload        158.1 mW: SRAMs 65.9, sequential 49.2, combinational 28.2,
                                   clock 14.9, leakage 0.03
   clocks                          mean core_clk arrival 2.190 ns (slow), skew 0.314 ns, clock pin
                                   slew 138.9 ps at typical (limit 150)
   coverage                        lines 99.6% (1,123 of 1,127), branches 99.5% (404 of 406)
   mutants                         28 of 30 and 18 of 20, the same four survivors
   goals                           die_area_um2 6.1181e+06 (at most 6.1181e+06), throughput 100

Agreement with the flow's own timing on the same extraction (``flow/final_timing.tcl``, run r15):
setup +0.158 against +0.1601 ns (2.1 ps), hold +0.080 against +0.0801 ns (0.1 ps), within the
10 ps asked for.

Supply current density
======================

``make current-density SIGNOFF_OUT=build/signoff/s08`` on the currents that s08 wrote, against the
kit's DC limits (SG13G2 Process Specification, Rev. 1.2, section 2.15, at 105 C, applied at 125 C
unchanged):

.. code-block:: text

   layer            limit                               count   over   worst  where
   Metal1 grid      1.0 mA/um, 0.36 mA up to 0.36 um   995093      0  0.1412  VSS Metal1 (825.9750, 1935.3600)-(826.2100, 1935.3600): 0.06211 mA in 0.44 
   Metal1 pins      0.36 mA                            122277      0  0.1361  VSS Metal1 (1018.1250, 1935.3600)-(1018.3600, 1935.7320): 0.04898 mA, width
   Via1 arrays      0.4 mA per cut                      10501      0  0.0350  VSS Via1 array (925.560, 1935.360): 0.06991 mA in 5 cuts
   Via2 arrays      0.4 mA per cut                      10501      0  0.0350  VSS Via2 array (925.560, 1935.360): 0.06991 mA in 5 cuts
   Via3 arrays      0.4 mA per cut                      10501      0  0.0350  VSS Via3 array (925.560, 1935.360): 0.06991 mA in 5 cuts
   Metal4 grid      2.0 mA/um, 0.6 mA up to 0.3 um      11059      0  0.0398  VSS Metal4 (925.5600, 1942.9200)-(925.5600, 1950.4800): 0.1593 mA in 2.00 u
   Metal4 pins      0.6 mA                              35224      0  0.1208  VDD Metal4 (1559.5150, 624.8700)-(1559.5150, 635.8800): 0.07246 mA, width n
   Via4 arrays      0.4 mA per cut                      37647      0  0.0646  VDD Via4 array (89.160, 439.320): 0.2068 mA in 8 cuts
   Metal5 grid      2.0 mA/um, 0.6 mA up to 0.3 um      50823      0  0.0437  VDD Metal5 (86.6400, 439.3200)-(89.1600, 439.3200): 0.07875 mA in 0.90 um
   TopVia1 arrays   1.4 mA per cut                       6261      0  0.0208  VDD TopVia1 array (89.160, 439.320): 0.2041 mA in 7 cuts
   TopMetal1 grid   15.0 mA/um                          12320      0  0.0061  VDD TopMetal1 (777.9600, 1849.9000)-(777.9600, 1859.9000): 0.601 mA in 6.56
   
   worst ratio 0.1412 at VSS Metal1 (825.9750, 1935.3600)-(826.2100, 1935.3600): 0.06211 mA in 0.44 um
   CURRENT DENSITY PASS

``make current-density-case`` scales the same currents until the worst piece is 1.5 times its
limit (by 10.623) and is caught (FAIL, Metal1 ratio 1.500).

s09 (commit 352d59a, release 1.1)
=================================

``make signoff`` on a clean clone of commit 352d59a in an empty build folder, 38.9 minutes of wall
time on 15 cores, beside the full-deck DRC run d02 on three of them:

- the flow rebuilt the final layout byte for byte (``eco.def`` identical to run r15's; the GDS
  differs only in its header's date) and the views equal to the committed ones;
- ``signoff run signoff/csl.toml --release``: SIGNOFF PASS, 30 checks passed, record among them
  (16 of 16 items: the 14 figures of s08 and both goals), frozen, levels and faults not
  applicable, and lock not applicable, since the clone lay where no lock folder is beside it (s08
  compared the lock: PASS). It read the same Liberty files as s08;
- the own scripts, each passing: route check (0 router violations, setup +0.336 ns, hold
  +0.100 ns on the first extraction), hand-off report (four rules), clock report in six sessions,
  equivalence of the synthesized and the routed netlists with the RTL, scan shift (16 chains,
  14,800 flops in order), four-state reset simulation, the hand-off and clock report cases (each
  caught), path groups and its case (caught), current density (worst 0.1412) and its case
  (caught).
