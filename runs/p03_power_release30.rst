===================================================
p03: power of release 3.0 against release 2.0
===================================================

``make power-breakdown POWER_RUN=build/signoff/s19`` splits the sign-off's power of release 3.0's
layout (run r45, sign-off run s19) the way run p02 split release 2.0's (run s15): the same script,
corner, workload, activity source and SRAM counts. The function and the netlist are release 2.0's,
so the workload and the counted SRAM accesses are the same. The total is the sign-off's own:
137.284 mW against 135.827 mW, 1.46 mW or 1.1% more, below the goal of 142.8 mW.

.. table:: Power by kind, release 2.0 (s15) and release 3.0 (s19), mW

   ================================ ======= ======= ========
   kind                             2.0     3.0     change
   ================================ ======= ======= ========
   register clock pins, ungated     2.951   2.918   -0.033
   register clock pins, gated       14.929  14.973  +0.044
   clock tree (buffers and gates)   12.219  12.731  +0.512
   register data                    10.711  11.046  +0.335
   combinational                    29.162  29.759  +0.597
   SRAM                             65.855  65.857  +0.002
   total                            135.827 137.284 +1.457
   ================================ ======= ======= ========

.. table:: Power by unit, release 2.0 (s15) and release 3.0 (s19), mW

   =================== ======= ======= ========
   unit                2.0     3.0     change
   =================== ======= ======= ========
   u_seg_in            1.371   1.251   -0.120
   u_seg_fit           15.427  15.265  -0.162
   u_map_link          28.184  28.772  +0.588
   u_cand_accum        55.156  56.064  +0.908
   u_refit_drain       1.956   1.744   -0.212
   gen_engine[0 to 4]  20.489  20.421  -0.068
   u_trk_out           0.394   0.468   +0.074
   AHB and crossings   0.448   0.445   -0.003
   spare clusters      0.582   0.528   -0.054
   clock tree          11.705  12.215  +0.510
   port buffers, other 0.116   0.112   -0.004
   total               135.827 137.284 +1.457
   =================== ======= ======= ========

The clock tree draws 0.51 mW more, since it is built to a tighter skew bound with smaller clusters
and has more buffers. The map and the accumulation draw 1.5 mW more in combinational logic and
register data: their read and add stages now sit with the slices, and the terms that the map
sends them run across C1, the west zone and the channels to all five slices. The engines and the
drain draw a little less, with their logic in compact bands. The SRAM share is unchanged.
