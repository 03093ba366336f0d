===========================================
s02 and s03: whole sign-off runs at r05
===========================================

Both ran ``signoff run signoff/csl.toml -j 8 --record`` on a build from a clean build folder, every
check in both modes (``func`` and ``shift``) at the slow, typical and fast corners. Each took about
an hour at eight jobs.

s02 (commit 8877f27)
====================

The layout before the last flow change (tree skew bound 0.5 ns, no slew margin on the routes).
Verdict SIGNOFF FAIL. Real misses, both mended since:

- structure: three unread inputs not listed (``ahb_htrans[0]``, ``seg_data[22]``,
  ``seg_data[23]``). The port buffers made them visible; each is unread by the specification, and
  each is now listed under ``[[allow]]`` with its reason.
- electrical: two pins 0.2 ns over the 2.5 ns slew limit at the slow corner with max RC
  (``_135508_/Y`` 2.707 ns driving ``remap31526/A``), which the nominal extraction of the flow did
  not show. The flow now repairs slew and capacitance on the routes with a 15% margin.

equiv, rtl, crossings and drc passed all their items, and failed only because their rows in
``signoff/pending`` no longer covered a miss; the rows were removed. rtl passed since the table
strobes were packed (commit 4a78f36), equiv and structure since the scan tie-net fix, crossings
since the data crossings were listed. The port buffers cleared electrical's port item. The same
run passed placement, grid, antenna, macros, parasitics, slack, corners, power, gatesim,
exceptions, constrained, clocks, sdc, routing, ir, mutants and lvs.

s03 (commit 03f5337)
====================

The layout of run r05. Verdict SIGNOFF PASS. The report's lines, notes shortened:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 43 s
           note: the design has 94924 of the 228000 cells planned
   PASS  structure    7 of 7 items passed, 128 s
           note: unread inputs that are listed: 10
   PASS  bench        15 of 15 items passed, 319 s
   PASS  placement    3 of 3 items passed, 357 s
   PASS  coverage     3 of 3 items passed, 396 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 396 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    7 of 7 items passed, 452 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 466 s
   PASS  antenna      1 of 1 items passed, 498 s
   PASS  macros       7 of 7 items passed, 968 s
   PASS  gatesim      22 of 22 items passed, 1375 s
   PASS  electrical   19 of 19 items passed, 1400 s
   PASS  parasitics   3 of 3 items passed, 1402 s
   PASS  slack        42 of 42 items passed, 1408 s
   PASS  corners      12 of 12 items passed, 1408 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  power        4 of 4 items passed, 1422 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  exceptions   3 of 3 items passed, 1741 s
   PASS  constrained  19 of 19 items passed, 1742 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  clocks       16 of 16 items passed, 1742 s
   PASS  sdc          23 of 23 items passed, 1742 s
   PASS  routing      6 of 6 items passed, 2111 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 2389 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 2407 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 2474 s
   PASS  ir           2 of 2 items passed, 2684 s
           note: static, with ideal supplies: VDD at the 307 points of power.sources; VSS at the 310 points of power.sources
   PASS  rtl          7 of 7 items passed, 3351 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 736 of 48448 compare points rest on 20000 random cycles (gen_engine[0].u_engine.scale_product[10], gen_engine[0].u_eng
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csl: 30 passed; not applicable: frozen, levels, faults, record

Main figures (the run's ``figures`` line, also in ``runs/signoff.csv``):

.. code-block:: text

   bench_throughput_pct=100
   synth_cells=99606
   die_area_um2=6.1181e+06
   core_area_um2=5.9655e+06
   cell_area_um2=1.8765e+06
   wire_length_um=6.5822e+06
   power_mw=160.31
   period_ns=7.861
   setup_slack_ns=0.028225
   hold_slack_ns=0.094088
   timed_endpoints=66959
   exceptions=11
   excepted_endpoints=5506
   max_delays_ns=44.722

Further figures from the run's report: setup slack +0.028 ns at slow, +2.444 ns at typical,
+3.037 ns at fast (func), +2.616 ns at slow in shift; hold +0.094 ns (fast, both modes); clock
latency 1.861 ns and skew 0.323 ns by the sign-off's own measure; clock-pin slew 59.5 ps at
typical; port skew 0.075 ns; static IR drop 0.17% (2.05 mV) fed at the assumed chip grid's 307 VDD
and 310 VSS crossings; power 160.3 mW on the workload at typical (65.9 mW in the SRAMs, 19.6 mW in
the clock tree); coverage 99.6% of lines and 99.5% of branches; mutants 28 of 30 and 18 of 20,
the four survivors those of ``runs/f01_mutants.rst``.

The thinnest setup path is a recovery check: the core reset from its synchronizer to an engine's
``count_singular`` register, through about 30 repair buffers in series (+0.028 ns). It meets the
limit; a reset buffer tree would give it margin.

s04 (commit 5a9b805)
====================

``make signoff`` in a clean checkout with an empty build folder: synthesis to GDS and the views
(identical to the committed ones, so rebuilt passed), then the whole sign-off, SIGNOFF PASS with
31 checks passed (record now compared, and within 2% of s03's figures, which it equals), then
route-check, the hand-off report, the clock report at slow and fast, equivalence of the
synthesized and routed netlists, the scan shift, the four-state reset simulation and all eight
broken cases of the hand-off and clock reports, each passing or caught. 69 minutes in all.
