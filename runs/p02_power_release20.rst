===================================================
p02: power of release 2.0 against release 1.3
===================================================

``make power-breakdown POWER_RUN=build/signoff/s15`` splits the sign-off's power of release 2.0's
layout (run r34, sign-off run s15) the way run p01 split release 1.3's (run s12): the same
script, corner, workload, activity source and SRAM counts. The workload is the same run of the
same locked bench, 60,605.3 ns, and the counted SRAM accesses are equal in both (the function is
release 1.3's). The total is the sign-off's own: 135.827 mW against 158.738 mW, 22.91 mW or 14.4%
less, below the goal of 142.8 mW.

.. table:: Power by kind, release 1.3 (s12) and release 2.0 (s15), mW

   ================================ ======= ======= ========
   kind                             1.3     2.0     change
   ================================ ======= ======= ========
   register clock pins, ungated     31.102  2.951   -28.151
   register clock pins, gated       8.337   14.929  +6.592
   clock tree (buffers and gates)   15.262  12.219  -3.043
   register data                    10.438  10.711  +0.273
   combinational                    27.744  29.162  +1.418
   SRAM                             65.856  65.855  -0.001
   total                            158.738 135.827 -22.911
   ================================ ======= ======= ========

.. table:: Power by unit, release 1.3 (s12) and release 2.0 (s15), mW

   =================== ======= ======= ========
   unit                1.3     2.0     change
   =================== ======= ======= ========
   u_cand_accum        56.503  55.156  -1.347
   u_map_link          40.767  28.184  -12.583
   gen_engine[0..4]    20.021  20.489  +0.468
   u_seg_fit           18.025  15.427  -2.598
   clock tree          15.036  11.705  -3.331
   u_refit_drain       3.732   1.956   -1.776
   u_seg_in            1.994   1.371   -0.623
   u_trk_out           1.311   0.394   -0.917
   spare clusters      0.770   0.582   -0.188
   AHB and crossings   0.447   0.448   +0.001
   port buffers, other 0.132   0.116   -0.016
   =================== ======= ======= ========

.. table:: Measures, predicted (block specification, "Power") and measured

   === ===================================== ============= ======================================
   #   measure                               predicted     measured
   === ===================================== ============= ======================================
   1   clock gates on enable-loaded          18 to 22 mW   21.56 mW on register clock pins (39.44
       registers                                           to 17.88), 3.04 mW in the clock tree
   2   spare flip-flops on the ungated clock 0.3 mW        0.19 mW (spare clusters 0.77 to 0.58)
       only near ungated registers
   3   wider column gap, taller channels     none          combinational +1.42 mW and register
                                                           data +0.27 mW: signal wire 6.29 to
                                                           6.53 m (sign-off's wire length), and
                                                           the gates' enable logic
   4   unit regions, sizing recovery         2 to 4 mW     not made: measures 1 to 3 reached the
                                                           goal with 7 mW to spare
   === ===================================== ============= ======================================

Of the 2.95 mW left on ungated clock pins, 1.31 mW is the map's SRAM capture registers
(``c_word``, 256 flip-flops, load share 0.039), which hold only because the SRAM outputs hold and
so stay on the free-running clock, and 0.26 mW the 48 spare flip-flops of the ungated clusters.
The SRAM share is unchanged, as planned: no measure touched the macros or the levels of their
inputs, and the counted reads and writes are the same (40,366 and 21,504).

Left out and unchecked, as in p01: glitch power, the other corners, the SRAM pins other than the
clock in the counted figure, and a check of the flattened logic's units against a hierarchical
netlist.
