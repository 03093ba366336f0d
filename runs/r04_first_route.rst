============================================
r04: clock tree, routing and GDS, first pass
============================================

The placed block of r03 went through the clock tree, global and detailed routing and the GDS
merge with the committed scripts at eight threads (about 1.75 minutes for the tree, 1.5 for
routing and 35 seconds for the merge).

The tree builder clocked all fourteen SRAMs 0.35 to 0.43 ns ahead of their capture flops. Since
the read path has only about 0.4 ns left at the slow corner, up to six buf_2 were put in front of
each SRAM clock pin (55 in all) until every SRAM landed within 0.05 ns of its flops' mean. That costs
hold buffers on the SRAM inputs, which then no longer get early clocks.

.. code-block:: text

   core_clk: 14581 flops, 14 SRAMs
     flop insertion  min 2.194  mean 2.253  max 2.302 ns
     flop skew       0.108 ns
   router violations  0
   signal wire length 6652258 um
   Detailed route, extracted
   worst slack max 0.301
   worst slack min 0.109

The first repair on the global routes left three endpoints at -0.86 ns: nets that run round the
SRAMs came out far longer than placement estimated (one buf_8 driving 0.6 pF). A design repair on
the global routes mended them. Raising the hold margin to 0.15 or 0.2 ns broke setup (-0.66 and
-0.32 ns), so it stays at 0.1 ns. Repairing hold at the slow corner alone left -0.042 ns at the fast
corner on four SRAM inputs, so routing now repairs with both corners loaded.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cells added
   * - after the tree
     - +0.227
     - +0.102
     - 2,624 tree buffers, 1,626 setup repair, 1,505 hold
   * - global route, before repair
     - +0.293
     - -0.307
     -
   * - global route, after repair
     - +0.040
     - +0.049
     - 777 slew buffers, 1,314 hold
   * - detailed route, extracted
     - +0.301
     - +0.109
     - 3,442 hold (second detailed route)

No global-route edge exceeds its real capacity; 637 edges exceed the reduced capacity by at most
four tracks, most of them in C3 and C2. The routed block holds 120,824 instances besides fill
cells. Both corners were timed with one extraction rules file here, so fast-corner hold is not yet
timed with minimum RC as sign-off times it.

Not done in this run: the clock layer rule is applied to the global routes of the tree nets
(Metal4 and Metal5), but the router still leaves short segments below Metal4, most of them to reach
buffer pins (about 1,377 segments, 2.4 mm, the longest 24 um). The hand-off report has to judge
them.
