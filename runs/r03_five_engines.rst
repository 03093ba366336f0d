===============================
r03: placement at five engines
===============================

With an engine at about 9,800 cells, four engines place 101,341 instances (r02), against the
114,000 planned. Five engines synthesize to 99,537 cells and place 111,646 instances, so
``ENGINES`` was set to 5. The outline grows to a 6.12 mm2 die, under the 7 mm2 cap.

.. code-block:: text

   99537 cells, 14800 of them registers, area 3606552.5; met with 0.03 ns to spare (estimate)
   core 2989.44 x 1995.84 um (5.966 mm2), die 3020.16 x 2026.08 um (6.119 mm2)
   utilization with padding 0.660, after placement 0.673
   worst slack max 0.514, tns 0.000, worst slack min -0.634
   scan: 14800 scan flops on 16 chains
   floorplan check: pass

.. list-table:: Density after placement
   :header-rows: 1

   * - region
     - cells (um2)
     - free (um2)
     - density
   * - west
     - 301,698
     - 614,903
     - 0.491
   * - east
     - 1,029,369
     - 2,118,742
     - 0.486
   * - C1
     - 224,107
     - 458,457
     - 0.489
   * - C2
     - 91,232
     - 166,527
     - 0.548
   * - C3
     - 94,117
     - 166,527
     - 0.565
   * - C4
     - 59,046
     - 148,282
     - 0.398

Every zone and channel starts below 60%. The router's estimate puts 625 of the 651 excess tracks in
C3 (419 gcells, at most 4 tracks over on one edge). C3 carries slices 2 and 3 of both tables and the
S3 carry from C2, so it is the channel to watch at global routing. It is not resized yet, because
the estimate has free tracks on every edge and global routing has not run.

The early sign-off check (lock, sdc, constrained, exceptions in both modes) passes on this placed
DEF once the sign-off configuration names the PDK's own technology LEF. The flow's copy of that LEF
names the Metal5 to TopMetal1 via rule differently, and the DEF could not be read against it.
