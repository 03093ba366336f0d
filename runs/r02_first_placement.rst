=====================================
r02: first placements at four engines
=====================================

The first floorplan sized the channels by the logic that belongs to each one alone. C1 (the map
logic and the 2,048 flags) took most of the height and C4 was left at 20 um, so C2 to C4 overflowed
heavily at the global router's estimate. The channel heights are now shared out half by logic and
half by the number of macros that face each channel, with C4 counted as four macros because A4 and
B4 lie side by side in R7 and slice 4's data runs along it.

Placed timing then swung between -0.02 ns and -4.9 ns from one netlist to the next. The worst paths
were weak drivers on long wires and the deep fan-out of the core reset. A setup repair after
detailed placement fixed that.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - congested gcells (C3)
   * - channels by logic alone
     - -0.020
     - -0.020
     - 385
   * - channels by logic and macros, no setup repair
     - -0.02 to -4.9
     - 
     - 13
   * - with setup repair after detailed placement
     - +0.519
     - 0
     - 43

The setup repair found 55 endpoints with setup violations, inserted 1,154 buffers and resized
7,833 instances (4,812 up, 3,021 down), ending at a worst slack of +0.519 ns.

The worst setup path after repair is an SRAM read, from ``u_table_a3`` into its capture flop.
All 896 SRAM read pins are within 45.8 um of their capture flops. The two straddling carries have
+1.544 ns (S3, slice 1 to 2) and +2.339 ns (S7, slice 3 to 4). The hold misses (-0.632 ns) are the
SRAM data inputs, which need 0.96 to 1.01 ns of hold at the slow corner and are left for the clock
tree stage. 13,432 flops sit on 16 chains (13,213 core, 219 fabric), and the floorplan check passes.
