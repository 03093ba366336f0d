=====================================================================
i01: the release 1.0 layout timed on the kit's library revision 0.1.4
=====================================================================

Release 1.0 (commit 2180599, layout r07) was placed, repaired and signed off with the flow
platform's copy of the SG13G2 standard-cell Liberty, revision 0.1.3 (June 2025), while synthesis
mapped with the kit's own ``libs.ref`` copy, revision 0.1.4 (November 2025). Run i01 times the
unchanged r07 layout with 0.1.4 before any change, and decides how release 1.1 is closed.

What was run, at commit 9fd09b6, on the r07 build folder, whose hand-off views equal the ones
committed in release 1.0:

- the sign-off's timing group with the kit's Liberty at every corner (the ``[[corner]]`` entries
  of the sign-off configuration): ``signoff run signoff/csl.toml --only timing -D
  flow=build/flow_r07 --out build/signoff/i01``, 392 s; verdict SIGNOFF PARTIAL (timing only),
  8 of 8 checks passed (parasitics, electrical, corners, slack, clocks, exceptions, constrained,
  sdc). Its scripts read ``libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib`` and
  ``libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib`` at each corner and mode;
- ``make library-impact`` (flow/library_impact.tcl, scripts/liberty_diff.py): both revisions as
  two corners of one session on the same extraction, setup at the slow corner with max RC and hold
  at the fast corner with min RC, each mode in a session of its own, and every cell's tables
  compared at the slow, typical and fast corners;
- ``make clock-report`` on r07 with the library switched, each corner and mode.

Sign-off figures, s06 (0.1.3) against i01 (0.1.4)
=================================================

Same layout, same extraction (wire capacitance 1048.16 pF at the slow corner in both runs).

.. list-table::
   :header-rows: 1

   * - item
     - s06, 0.1.3 (ns)
     - i01, 0.1.4 (ns)
     - change (ns)
   * - setup, func, slow
     - +0.2755
     - +0.0636
     - -0.2119
   * - setup, func, typical
     - +2.4549
     - +2.4009
     - -0.0540
   * - setup, func, fast
     - +3.0725
     - +3.0217
     - -0.0508
   * - setup, shift, slow
     - +3.6686
     - +3.6224
     - -0.0462
   * - hold, func, slow
     - +0.1933
     - +0.1671
     - -0.0262
   * - hold, func, typical
     - +0.1408
     - +0.1199
     - -0.0209
   * - hold, func, fast (worst hold)
     - +0.0835
     - +0.0727
     - -0.0109
   * - recovery, func, slow (core reset tree)
     - +3.3944
     - +3.3151
     - -0.0793
   * - removal, func, fast (bus reset)
     - +0.1185
     - +0.1000
     - -0.0185
   * - worst data slew, slow (limit 1.0)
     - 0.833
     - 0.909 (``rebuffer19911/A``)
     - +0.076
   * - worst capacitance, slow (limit 64 fF)
     - 8.588 fF
     - 8.810 fF
     - +0.222 fF
   * - clock latency, core_clk, slow (mean)
     - 2.1794
     - 2.1782
     - -0.0012
   * - clock skew (sign-off's figure)
     - 0.3327
     - 0.3325
     - -0.0001
   * - clock pin slew, typical (limit 150 ps)
     - 115.7 ps
     - 119.7 ps
     - +4.0 ps

Every check of the timing group still passes on 0.1.4; the layout loses 0.212 ns of setup at the
slow corner, which leaves +0.064 ns, under the +0.1 ns that release 1.1 is to keep.

The own clock report on r07 (limits of the integration notes: insertion 3.0 ns, skew 0.6 ns from
the earliest early to the latest late arrival, clock-path slew 0.5 ns):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, latest (ns)
     - skew over late / early to late (ns)
     - worst clock-path slew (ns)
   * - slow, 0.1.3
     - 2.484
     - 0.350 / 0.553
     - 0.360
   * - slow, 0.1.4
     - 2.512
     - 0.359 / **0.601, over the 0.600 limit**
     - 0.365
   * - typical, 0.1.3
     - 1.689
     - 0.331 / 0.460
     - 0.311
   * - typical, 0.1.4
     - 1.714
     - 0.341 / 0.501
     - 0.317
   * - fast, 0.1.3
     - 1.210
     - 0.310 / 0.396
     - 0.273
   * - fast, 0.1.4
     - 1.231
     - 0.319 / 0.431
     - 0.280

Both modes read the same; the clock report fails at the slow corner on 0.1.4 by 1 ps.

What changed in the library
===========================

``scripts/liberty_diff.py`` over the 84 cells (report excerpt, slow corner):

.. code-block:: text

   84 cells, 201 of 1199 tables changed
   mean delay ratio new/old over the cells: 1.000
   mean ratio of the late (upper) pin capacitance over the cells: 1.108, of the early (lower): 0.900
   instance-weighted mean delay ratio over the 112658 instances with input pins in build/flow_r07/eco/eco.def: 1.000
   instance-weighted mean late pin capacitance ratio: 1.101, early: 0.901

   cell                     tables changed   delay     max   trans    check    cap   late  early instances
   sg13g2_a22oi_1               40      40   1.000   1.001   1.000   +0.000  1.000  1.113  0.899     15265
   sg13g2_inv_1                  4       0   1.000   1.000   1.000   +0.000  1.000  1.099  0.901     14734
   sg13g2_o21ai_1               16      16   1.000   1.001   1.000   +0.000  1.000  1.118  0.886      9093
   sg13g2_sdfrbpq_1             31       0   1.000   1.000   1.000   +0.000  1.000  1.069  0.924     13633
   sg13g2_nand2_1                8       0   1.000   1.000   1.000   +0.000  1.000  1.105  0.895      8665
   sg13g2_xnor2_1               24       0   1.000   1.000   1.000   +0.000  1.000  1.180  0.877      3495

The delay and transition tables are the same within 0.2% (201 tables of six cells changed, by at
most 0.2%; the flip-flop checks by at most 3 ps). What changed is the input pin capacitance:
0.1.3 gives each pin one value, 0.1.4 a range around the same nominal, and the timer takes the
upper end on late paths and the lower end on early ones. Late loads grow by 10% on average
(xnor2 and xor2 by 16 to 18%, flops by 7%), early loads shrink by 10%. The typical and fast
libraries read alike (late 1.112 and 1.132, early 0.901 and 0.898). The other changes (footprint
names, ``sdf_cond`` and ``sdf_edges`` text, ``!`` for ``'`` in functions) do not time.

So every late path slows in proportion to its wire-light, logic-heavy stages, and every early
path speeds up: setup loses most on deep logic, hold a little everywhere.

Paths that moved most
=====================

``make library-impact`` agrees with the sign-off: setup at the slow corner +0.276 -> +0.061 ns
(sign-off +0.0636), hold at the fast corner +0.084 -> +0.064 ns (sign-off +0.0727; the own script
reads the output port ``scan_out[14]`` at +0.064, the sign-off takes another reference register
for port hold, as recorded for s06). 1,091 endpoints lie within 0.5 ns of either revision's worst
setup.

- Setup moved by up to 0.349 ns on the deep multiplier and adder paths: ``solve_product`` and
  ``scale_product`` of the engines (-0.29 to -0.35 ns, 40 stages of xor, a22oi and o21ai cells)
  and the candidate accumulator's ``sum_slice`` adders (-0.29 to -0.31 ns).
- The worst setup path on 0.1.4 is no longer the SRAM read (which moves only by its capture
  flop's load, the read data going straight into it): it is ``u_refit_drain.buffer_read[0]`` to
  ``gen_engine[1].u_engine.hold_m11[31]``, +0.293 -> +0.061 ns, 30 stages whose every cell sees
  a 5 to 12% larger load (``_088945_`` inv_4 0.105 -> 0.116 ns, ``_103404_`` nand2b_1 driving a
  0.065 pF net 0.626 ns).
- Hold moved by up to 0.067 ns, on the drain's slot registers (``slot_entry[127]``, ``[138]``),
  all still above +0.38 ns; the worst hold endpoints (SRAM address and enable inputs, scan data
  inputs, ``scan_out[14]``) lose 0.01 to 0.026 ns.
- Recovery at the core reset tree loses 0.079 ns of its +3.39 ns.
- Transition: the worst data slew at the slow corner rises to 0.909 ns of the 1.0 ns limit.

Decision
========

The ECO stage alone on the 1.0 database could buy back the setup margin on the paths above, but
it would leave a placement, clock tree and repairs that were made against 0.1.3's loads, and the
flow would then read two revisions: the layout stages up to routing one, the ECO the other. Since
every stage is to read 0.1.4 and one command rebuilds the block from committed files, the block
is laid out again from placement with the library switched; the netlist does not change, since
synthesis already mapped with 0.1.4. The runs that followed are in the record of runs r08 to
r13.
