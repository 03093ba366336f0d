==============================================
p01: power breakdown of release 1.3 (run s12)
==============================================

Release 2.0 must take at least 10% off release 1.3's 158.74 mW, so we first split that figure
by unit and by kind. ``make power-breakdown`` (``scripts/power_breakdown.py``) takes a sign-off
run folder, here s12, the sign-off of release 1.3. Every instance's power is the sign-off's own,
OpenSTA in OpenROAD at the typical corner (typ_1p20V_25C, nominal extraction) with the activity
of its workload run on the final netlist (60,605.3 ns). A session of our own
(``scripts/power_breakdown.tcl``) reads the same Liberty, layout, extraction, port loads and
activity. It reproduces every register's internal power exactly, then computes it again with every
register pin but the clock at zero toggles (each keeping its duty). That second figure is the
clock-pin part, and the rest of the register's power is data. The session also traces both
clocks through the database, so a register counts as gated when a clock gate lies above it. The
logic that synthesis flattened (99,622 cells) takes the unit that most of its named neighbours
have, net by net.

.. table:: Power by kind, run s12 (mW)

   ================================ ======= =====
   kind                             power   share
   ================================ ======= =====
   SRAM                             65.856  41.5%
   register clock pins, ungated     31.102  19.6%
   combinational                    27.744  17.5%
   clock tree (buffers, 62 gates)   15.262  9.6%
   register data                    10.438  6.6%
   register clock pins, gated       8.337   5.3%
   total (sign-off power_mw)        158.738
   ================================ ======= =====

The kinds match the sign-off's own groups to the last digit (clock 15.262, sequential 49.877,
combinational 27.744, macro 65.856 mW). Register clock pins take 39.4 mW, nearly four times
the registers' data power.

.. table:: Power by unit, run s12 (mW)

   =================== ========== ======== ========== ============= ====== =======
   unit                register   register clock tree combinational SRAM   total
                       clock pins data
   =================== ========== ======== ========== ============= ====== =======
   u_cand_accum        4.893      2.104    0.097      2.809         46.600 56.503
   u_map_link          16.681     1.416    0          3.414         19.256 40.767
   gen_engine[0..4]    6.294      3.145    0.088      10.495        0      20.021
   u_seg_fit           5.922      2.454    0          9.650         0      18.025
   clock tree          0          0        15.036     0             0      15.036
   u_refit_drain       2.227      0.855    0.012      0.637         0      3.732
   u_seg_in            1.102      0.364    0          0.528         0      1.994
   u_trk_out           1.175      0.071    0          0.065         0      1.311
   spare clusters      0.768      0.001    0          0.001         0      0.770
   AHB and crossings   0.378      0.027    0.028      0.014         0      0.447
   port buffers, other 0          0        0          0.132         0      0.132
   =================== ========== ======== ========== ============= ====== =======

The 62 clock gates and the buffers below them take 3.82 mW of the clock tree, and the trunk and
the branches to ungated registers and SRAMs take the other 11.44 mW. The engines are gated
(their gates pass 34% of the edges) and ``u_map_link`` has no gate at all. Of the 39.4 mW on
register clock pins, 24.25 mW (4,818 flops) is in registers clocked every cycle whose output
toggles in under 0.2 of the cycles:

.. table:: Register groups clocked every cycle, load share under 0.2, largest first

   ======================================= ===== =============== ============
   group                                   flops clock pins (mW) load share
   ======================================= ===== =============== ============
   ``u_map_link.flags[][]``                2048  10.549          0.0002
   ``u_refit_drain.queue[][]``             310   1.629           0.0000
   ``u_map_link.a_token[]``, ``c_token[]`` 260   1.340           0.031
   ``u_map_link.c_word[][]``               256   1.315           0.039
   ``u_map_link.bank_wdata[][]``           256   1.255           0.018
   ``u_trk_out`` markers, skid, track      208   1.062           0 to 0.076
   ``u_cand_accum.read_stage[]``           147   0.744           0.032
   ``u_seg_fit.fit[]``                     134   0.687           0.035
   ======================================= ===== =============== ============

The SRAM figure needs a count beside it. The macro's clock energy depends on its state (read
68.9 pJ, write 80.0 pJ, disabled 0.35 pJ with write low), and the sign-off weights the states by
the product of independent pin duties, which puts weight on states that never occur here (enabled
with both or neither of read and write, since ``A_REN`` is the inverse of ``A_WEN``). ``make
sram-accesses`` binds a counter (``tests/sram_access_count.sv``) into every SRAM wrapper and runs
the bench's workload on the RTL in the simulator. Its window is the sign-off's: the whole run from
time 0 to 60,605.3 ns, 7,709 rising edges (the sign-off's 7,708 cycles are half the clock's
toggles). The counted enable and write shares agree with the sign-off's pin duties within 0.00003
on every macro. No macro was ever disabled with write high.

.. table:: SRAM power per macro, sign-off against counted accesses at the Liberty's energies

   ================================== ===== ====== ===== ============== ============
   macro                              reads writes idle  sign-off (mW)  counted (mW)
   ================================== ===== ====== ===== ============== ============
   ``u_cand_accum.u_table_a0`` to a4  3114  2048   2547  5.279 to 5.420 6.259 each
   ``u_cand_accum.u_table_b0`` to b4  2092  1536   4081  3.834 to 3.974 4.430 each
   ``u_map_link.u_bank0``             3584  843    3282  4.775          5.206
   ``u_map_link.u_bank1``             3584  1008   3117  4.900          5.423
   ``u_map_link.u_bank2``             3584  826    3299  4.760          5.184
   ``u_map_link.u_bank3``             3584  907    3218  4.822          5.291
   all 14                             40366 21504  46056 65.856         74.549
   ================================== ===== ====== ===== ============== ============

So the counted clock energy alone, 74.55 mW, is 8.69 mW (13%) above the sign-off's figure, before
the address and data pins' own energy (0.04 to 0.23 mW a macro in the sign-off's figure) is
added. Repeating the sign-off's weighting from the duties gives 63.81 mW for the clock
pins alone, which confirms the cause. An SRAM measure of release 2.0 is to be judged on the
counted figure, since the duty weighting can move the sign-off's figure with no change in energy.

``make power-breakdown`` took 65 s on 4 threads (the simulation 1 s, the session about 55 s) and wrote
``build/power/s12/breakdown.rst`` with the tables in full (top 30 gates, top 60 register groups,
all 14 macros) and ``breakdown.tsv`` with every figure. The script stops on a missing file, an
unparsed line, an instance name of no known kind or one that reaches no unit, a session that
does not reproduce the sign-off's register power, and a total more than 0.5% from power_mw.
``make power-breakdown-case`` (``tests/cases/power_inputs_broken.py``) runs it on four broken
copies of s12, 6 s:

.. code-block:: text

   case instances_line_cut: caught, power breakdown: unparsed line 284604 of .../instances.tsv: gen_engine[0].u_engine.a11[0]$_DFFE_PP_ sg
   case unknown_instance: caught, power breakdown: instance name of no known kind: mystery1 (sg13g2_inv_8)
   case total_off: caught, power breakdown: instances add up to 224.5938 mW, the sign-off's power_mw is 158.7383 mW (over 0.5% apart)
   case extraction_missing: caught, power breakdown: missing file .../parasitics/typ_1p20V_25C.spef

Left out and unchecked: glitch power, as in the sign-off; the other corners; the SRAM pins other
than the clock in the counted figure. The units of the flattened logic rest on the neighbour vote,
which was not checked against a hierarchical netlist, and 89 buffers between port buffers and
ports go with the port buffers. The count ran on the current RTL (commit 12512c3), which holds release 1.3's
function, and not on release 1.3's patched copy; the duty comparison above is the check that the
two agree. Fabric registers are measured against their own 50 MHz clock.
