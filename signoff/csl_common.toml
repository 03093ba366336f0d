# Checks and files of the block's sign-off, shared by signoff/csl.toml and signoff/csl_full_drc.toml
include = "signoff/csl.limits.toml"
design = "design.json"

# Each configuration that includes this file names its own [files]: the released layout
# (signoff/csl.toml, signoff/csl_full_drc.toml) or a metal-only change on it
# (signoff/csl_metal_eco.toml).

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every corner reads the installed kit's own standard-cell Liberty, revision 0.1.4, which synthesis
# and the layout stages read too; with no entries the sign-off would read the flow platform's copy,
# revision 0.1.3. The RC of each role is the sign-off's default for it.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The SRAM's Liberty from the kit as well. The flow platform's copy differs from it only in the
# quoted read-data max_capacitance, which the sign-off corrected to the kit's 0.064 pF when it read it.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The layout is built on the PDK's own technology LEF, whose via rules (viaTop1Array and
# the like) the flow's copy of it names differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[timing]
max_fanout = 8
# set_max_transition in constraints/common.sdc, data nets
max_slew_ns = 1.0
max_delay_ns = 20.0

# Every neighbour is on-chip logic.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The bus reset is released by the bridge on a fabric_clk edge.
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 9.0]

# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "trk_ready"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# The scan ports are idle in functional mode and carry the core port budgets there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.1]

# Tester budget for the chains at 25 MHz.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode hands core_rst_n straight to the core registers, and the tester holds it steady while shifting"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*stage1"]
reason = "request, acknowledge and reset-status flags cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_cfg.transfer_data"]
to = ["u_cdc_cfg.cfg"]
reason = "the fabric holds the configuration still while its request is up, and the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_stat.snapshot"]
to = ["u_cdc_stat.stat_data"]
reason = "the core holds the counter snapshot still while its acknowledge is up, and the fabric takes it only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite burst and protection attributes carry no meaning for this slave, which serves every beat as a single transfer"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the low transfer-type bit only tells NONSEQ from SEQ and IDLE from BUSY; this slave serves NONSEQ and SEQ alike and ignores IDLE and BUSY, so only ahb_htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["seg_data[22]", "seg_data[23]"]
reason = "the two low azimuth bits lie below every use of the azimuth in the fit (table index azimuth >> 3, center bin >> 5) and carry into none of them, since the angle is added at bit 2"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
# begin generated by scripts/power_sources.py: do not edit by hand
# Assumed chip TopMetal2 grid: a VDD and a VSS strap in every 200 um, VDD at y = 50 + k * 200,
# VSS at y = 150 + k * 200; one feed point where each crosses a TopMetal1 strap of its net.
sources.VDD = [["TopMetal1", 89.160, 50.000], ["TopMetal1", 187.560, 50.000], ["TopMetal1", 285.960, 50.000], ["TopMetal1", 384.360, 50.000], ["TopMetal1", 482.760, 50.000], ["TopMetal1", 581.160, 50.000], ["TopMetal1", 679.560, 50.000], ["TopMetal1", 777.960, 50.000], ["TopMetal1", 876.360, 50.000], ["TopMetal1", 974.760, 50.000], ["TopMetal1", 1073.160, 50.000], ["TopMetal1", 1133.240, 50.000], ["TopMetal1", 1171.560, 50.000], ["TopMetal1", 1269.960, 50.000], ["TopMetal1", 1368.360, 50.000], ["TopMetal1", 1466.760, 50.000], ["TopMetal1", 1565.160, 50.000], ["TopMetal1", 1663.560, 50.000], ["TopMetal1", 1761.960, 50.000], ["TopMetal1", 1860.360, 50.000], ["TopMetal1", 1958.760, 50.000], ["TopMetal1", 2057.160, 50.000], ["TopMetal1", 2155.560, 50.000], ["TopMetal1", 2253.960, 50.000], ["TopMetal1", 2352.360, 50.000], ["TopMetal1", 2450.760, 50.000], ["TopMetal1", 2549.160, 50.000], ["TopMetal1", 2647.560, 50.000], ["TopMetal1", 2745.960, 50.000], ["TopMetal1", 2844.360, 50.000], ["TopMetal1", 2942.760, 50.000], ["TopMetal1", 89.160, 250.000], ["TopMetal1", 187.560, 250.000], ["TopMetal1", 285.960, 250.000], ["TopMetal1", 384.360, 250.000], ["TopMetal1", 482.760, 250.000], ["TopMetal1", 581.160, 250.000], ["TopMetal1", 679.560, 250.000], ["TopMetal1", 777.960, 250.000], ["TopMetal1", 876.360, 250.000], ["TopMetal1", 974.760, 250.000], ["TopMetal1", 1073.160, 250.000], ["TopMetal1", 1171.560, 250.000], ["TopMetal1", 1269.960, 250.000], ["TopMetal1", 1368.360, 250.000], ["TopMetal1", 1466.760, 250.000], ["TopMetal1", 1565.160, 250.000], ["TopMetal1", 1663.560, 250.000], ["TopMetal1", 1761.960, 250.000], ["TopMetal1", 1860.360, 250.000], ["TopMetal1", 1958.760, 250.000], ["TopMetal1", 2057.160, 250.000], ["TopMetal1", 2155.560, 250.000], ["TopMetal1", 2253.960, 250.000], ["TopMetal1", 2352.360, 250.000], ["TopMetal1", 2450.760, 250.000], ["TopMetal1", 2549.160, 250.000], ["TopMetal1", 2647.560, 250.000], ["TopMetal1", 2745.960, 250.000], ["TopMetal1", 2844.360, 250.000], ["TopMetal1", 2942.760, 250.000], ["TopMetal1", 89.160, 450.000], ["TopMetal1", 187.560, 450.000], ["TopMetal1", 285.960, 450.000], ["TopMetal1", 384.360, 450.000], ["TopMetal1", 482.760, 450.000], ["TopMetal1", 581.160, 450.000], ["TopMetal1", 679.560, 450.000], ["TopMetal1", 777.960, 450.000], ["TopMetal1", 876.360, 450.000], ["TopMetal1", 974.760, 450.000], ["TopMetal1", 1073.160, 450.000], ["TopMetal1", 1171.560, 450.000], ["TopMetal1", 1269.960, 450.000], ["TopMetal1", 1368.360, 450.000], ["TopMetal1", 1466.760, 450.000], ["TopMetal1", 1565.160, 450.000], ["TopMetal1", 1663.560, 450.000], ["TopMetal1", 1761.960, 450.000], ["TopMetal1", 1860.360, 450.000], ["TopMetal1", 1958.760, 450.000], ["TopMetal1", 2057.160, 450.000], ["TopMetal1", 2155.560, 450.000], ["TopMetal1", 2253.960, 450.000], ["TopMetal1", 2352.360, 450.000], ["TopMetal1", 2450.760, 450.000], ["TopMetal1", 2549.160, 450.000], ["TopMetal1", 2647.560, 450.000], ["TopMetal1", 2745.960, 450.000], ["TopMetal1", 2844.360, 450.000], ["TopMetal1", 2942.760, 450.000], ["TopMetal1", 89.160, 650.000], ["TopMetal1", 187.560, 650.000], ["TopMetal1", 285.960, 650.000], ["TopMetal1", 384.360, 650.000], ["TopMetal1", 482.760, 650.000], ["TopMetal1", 581.160, 650.000], ["TopMetal1", 679.560, 650.000], ["TopMetal1", 777.960, 650.000], ["TopMetal1", 876.360, 650.000], ["TopMetal1", 974.760, 650.000], ["TopMetal1", 1073.160, 650.000], ["TopMetal1", 1133.240, 650.000], ["TopMetal1", 1171.560, 650.000], ["TopMetal1", 1269.960, 650.000], ["TopMetal1", 1368.360, 650.000], ["TopMetal1", 1466.760, 650.000], ["TopMetal1", 1565.160, 650.000], ["TopMetal1", 1663.560, 650.000], ["TopMetal1", 1761.960, 650.000], ["TopMetal1", 1860.360, 650.000], ["TopMetal1", 1958.760, 650.000], ["TopMetal1", 2057.160, 650.000], ["TopMetal1", 2155.560, 650.000], ["TopMetal1", 2253.960, 650.000], ["TopMetal1", 2352.360, 650.000], ["TopMetal1", 2450.760, 650.000], ["TopMetal1", 2549.160, 650.000], ["TopMetal1", 2647.560, 650.000], ["TopMetal1", 2745.960, 650.000], ["TopMetal1", 2844.360, 650.000], ["TopMetal1", 2942.760, 650.000], ["TopMetal1", 89.160, 850.000], ["TopMetal1", 187.560, 850.000], ["TopMetal1", 285.960, 850.000], ["TopMetal1", 384.360, 850.000], ["TopMetal1", 482.760, 850.000], ["TopMetal1", 581.160, 850.000], ["TopMetal1", 679.560, 850.000], ["TopMetal1", 777.960, 850.000], ["TopMetal1", 876.360, 850.000], ["TopMetal1", 974.760, 850.000], ["TopMetal1", 1073.160, 850.000], ["TopMetal1", 1133.240, 850.000], ["TopMetal1", 1171.560, 850.000], ["TopMetal1", 1269.960, 850.000], ["TopMetal1", 1368.360, 850.000], ["TopMetal1", 1466.760, 850.000], ["TopMetal1", 1565.160, 850.000], ["TopMetal1", 1663.560, 850.000], ["TopMetal1", 1761.960, 850.000], ["TopMetal1", 1860.360, 850.000], ["TopMetal1", 1958.760, 850.000], ["TopMetal1", 2057.160, 850.000], ["TopMetal1", 2155.560, 850.000], ["TopMetal1", 2253.960, 850.000], ["TopMetal1", 2352.360, 850.000], ["TopMetal1", 2450.760, 850.000], ["TopMetal1", 2549.160, 850.000], ["TopMetal1", 2647.560, 850.000], ["TopMetal1", 2745.960, 850.000], ["TopMetal1", 2844.360, 850.000], ["TopMetal1", 2942.760, 850.000], ["TopMetal1", 89.160, 1050.000], ["TopMetal1", 187.560, 1050.000], ["TopMetal1", 285.960, 1050.000], ["TopMetal1", 384.360, 1050.000], ["TopMetal1", 482.760, 1050.000], ["TopMetal1", 581.160, 1050.000], ["TopMetal1", 679.560, 1050.000], ["TopMetal1", 777.960, 1050.000], ["TopMetal1", 876.360, 1050.000], ["TopMetal1", 974.760, 1050.000], ["TopMetal1", 1073.160, 1050.000], ["TopMetal1", 1133.240, 1050.000], ["TopMetal1", 1171.560, 1050.000], ["TopMetal1", 1269.960, 1050.000], ["TopMetal1", 1368.360, 1050.000], ["TopMetal1", 1466.760, 1050.000], ["TopMetal1", 1565.160, 1050.000], ["TopMetal1", 1663.560, 1050.000], ["TopMetal1", 1761.960, 1050.000], ["TopMetal1", 1860.360, 1050.000], ["TopMetal1", 1958.760, 1050.000], ["TopMetal1", 2057.160, 1050.000], ["TopMetal1", 2155.560, 1050.000], ["TopMetal1", 2253.960, 1050.000], ["TopMetal1", 2352.360, 1050.000], ["TopMetal1", 2450.760, 1050.000], ["TopMetal1", 2549.160, 1050.000], ["TopMetal1", 2647.560, 1050.000], ["TopMetal1", 2745.960, 1050.000], ["TopMetal1", 2844.360, 1050.000], ["TopMetal1", 2942.760, 1050.000], ["TopMetal1", 89.160, 1250.000], ["TopMetal1", 187.560, 1250.000], ["TopMetal1", 285.960, 1250.000], ["TopMetal1", 384.360, 1250.000], ["TopMetal1", 482.760, 1250.000], ["TopMetal1", 581.160, 1250.000], ["TopMetal1", 679.560, 1250.000], ["TopMetal1", 777.960, 1250.000], ["TopMetal1", 876.360, 1250.000], ["TopMetal1", 974.760, 1250.000], ["TopMetal1", 1073.160, 1250.000], ["TopMetal1", 1133.240, 1250.000], ["TopMetal1", 1171.560, 1250.000], ["TopMetal1", 1269.960, 1250.000], ["TopMetal1", 1368.360, 1250.000], ["TopMetal1", 1466.760, 1250.000], ["TopMetal1", 1565.160, 1250.000], ["TopMetal1", 1663.560, 1250.000], ["TopMetal1", 1761.960, 1250.000], ["TopMetal1", 1860.360, 1250.000], ["TopMetal1", 1958.760, 1250.000], ["TopMetal1", 2057.160, 1250.000], ["TopMetal1", 2155.560, 1250.000], ["TopMetal1", 2253.960, 1250.000], ["TopMetal1", 2352.360, 1250.000], ["TopMetal1", 2450.760, 1250.000], ["TopMetal1", 2549.160, 1250.000], ["TopMetal1", 2647.560, 1250.000], ["TopMetal1", 2745.960, 1250.000], ["TopMetal1", 2844.360, 1250.000], ["TopMetal1", 2942.760, 1250.000], ["TopMetal1", 89.160, 1450.000], ["TopMetal1", 187.560, 1450.000], ["TopMetal1", 285.960, 1450.000], ["TopMetal1", 384.360, 1450.000], ["TopMetal1", 482.760, 1450.000], ["TopMetal1", 581.160, 1450.000], ["TopMetal1", 679.560, 1450.000], ["TopMetal1", 777.960, 1450.000], ["TopMetal1", 876.360, 1450.000], ["TopMetal1", 974.760, 1450.000], ["TopMetal1", 1073.160, 1450.000], ["TopMetal1", 1171.560, 1450.000], ["TopMetal1", 1269.960, 1450.000], ["TopMetal1", 1368.360, 1450.000], ["TopMetal1", 1466.760, 1450.000], ["TopMetal1", 1565.160, 1450.000], ["TopMetal1", 1663.560, 1450.000], ["TopMetal1", 1761.960, 1450.000], ["TopMetal1", 1860.360, 1450.000], ["TopMetal1", 1958.760, 1450.000], ["TopMetal1", 2057.160, 1450.000], ["TopMetal1", 2155.560, 1450.000], ["TopMetal1", 2253.960, 1450.000], ["TopMetal1", 2352.360, 1450.000], ["TopMetal1", 2450.760, 1450.000], ["TopMetal1", 2549.160, 1450.000], ["TopMetal1", 2647.560, 1450.000], ["TopMetal1", 2745.960, 1450.000], ["TopMetal1", 2844.360, 1450.000], ["TopMetal1", 2942.760, 1450.000], ["TopMetal1", 89.160, 1650.000], ["TopMetal1", 187.560, 1650.000], ["TopMetal1", 285.960, 1650.000], ["TopMetal1", 384.360, 1650.000], ["TopMetal1", 482.760, 1650.000], ["TopMetal1", 581.160, 1650.000], ["TopMetal1", 679.560, 1650.000], ["TopMetal1", 777.960, 1650.000], ["TopMetal1", 876.360, 1650.000], ["TopMetal1", 974.760, 1650.000], ["TopMetal1", 1073.160, 1650.000], ["TopMetal1", 1133.240, 1650.000], ["TopMetal1", 1171.560, 1650.000], ["TopMetal1", 1269.960, 1650.000], ["TopMetal1", 1368.360, 1650.000], ["TopMetal1", 1466.760, 1650.000], ["TopMetal1", 1565.160, 1650.000], ["TopMetal1", 1663.560, 1650.000], ["TopMetal1", 1761.960, 1650.000], ["TopMetal1", 1860.360, 1650.000], ["TopMetal1", 1958.760, 1650.000], ["TopMetal1", 2057.160, 1650.000], ["TopMetal1", 2155.560, 1650.000], ["TopMetal1", 2253.960, 1650.000], ["TopMetal1", 2352.360, 1650.000], ["TopMetal1", 2450.760, 1650.000], ["TopMetal1", 2549.160, 1650.000], ["TopMetal1", 2647.560, 1650.000], ["TopMetal1", 2745.960, 1650.000], ["TopMetal1", 2844.360, 1650.000], ["TopMetal1", 2942.760, 1650.000], ["TopMetal1", 89.160, 1850.000], ["TopMetal1", 187.560, 1850.000], ["TopMetal1", 285.960, 1850.000], ["TopMetal1", 384.360, 1850.000], ["TopMetal1", 482.760, 1850.000], ["TopMetal1", 581.160, 1850.000], ["TopMetal1", 679.560, 1850.000], ["TopMetal1", 777.960, 1850.000], ["TopMetal1", 876.360, 1850.000], ["TopMetal1", 974.760, 1850.000], ["TopMetal1", 1073.160, 1850.000], ["TopMetal1", 1133.240, 1850.000], ["TopMetal1", 1171.560, 1850.000], ["TopMetal1", 1269.960, 1850.000], ["TopMetal1", 1368.360, 1850.000], ["TopMetal1", 1466.760, 1850.000], ["TopMetal1", 1565.160, 1850.000], ["TopMetal1", 1663.560, 1850.000], ["TopMetal1", 1761.960, 1850.000], ["TopMetal1", 1860.360, 1850.000], ["TopMetal1", 1958.760, 1850.000], ["TopMetal1", 2057.160, 1850.000], ["TopMetal1", 2155.560, 1850.000], ["TopMetal1", 2253.960, 1850.000], ["TopMetal1", 2352.360, 1850.000], ["TopMetal1", 2450.760, 1850.000], ["TopMetal1", 2549.160, 1850.000], ["TopMetal1", 2647.560, 1850.000], ["TopMetal1", 2745.960, 1850.000], ["TopMetal1", 2844.360, 1850.000], ["TopMetal1", 2942.760, 1850.000]]
sources.VSS = [["TopMetal1", 39.960, 150.000], ["TopMetal1", 138.360, 150.000], ["TopMetal1", 236.760, 150.000], ["TopMetal1", 335.160, 150.000], ["TopMetal1", 433.560, 150.000], ["TopMetal1", 531.960, 150.000], ["TopMetal1", 630.360, 150.000], ["TopMetal1", 728.760, 150.000], ["TopMetal1", 827.160, 150.000], ["TopMetal1", 925.560, 150.000], ["TopMetal1", 1023.960, 150.000], ["TopMetal1", 1122.360, 150.000], ["TopMetal1", 1220.760, 150.000], ["TopMetal1", 1319.160, 150.000], ["TopMetal1", 1417.560, 150.000], ["TopMetal1", 1515.960, 150.000], ["TopMetal1", 1614.360, 150.000], ["TopMetal1", 1712.760, 150.000], ["TopMetal1", 1811.160, 150.000], ["TopMetal1", 1909.560, 150.000], ["TopMetal1", 2007.960, 150.000], ["TopMetal1", 2106.360, 150.000], ["TopMetal1", 2204.760, 150.000], ["TopMetal1", 2303.160, 150.000], ["TopMetal1", 2401.560, 150.000], ["TopMetal1", 2499.960, 150.000], ["TopMetal1", 2598.360, 150.000], ["TopMetal1", 2696.760, 150.000], ["TopMetal1", 2795.160, 150.000], ["TopMetal1", 2893.560, 150.000], ["TopMetal1", 2991.960, 150.000], ["TopMetal1", 39.960, 350.000], ["TopMetal1", 138.360, 350.000], ["TopMetal1", 236.760, 350.000], ["TopMetal1", 335.160, 350.000], ["TopMetal1", 433.560, 350.000], ["TopMetal1", 531.960, 350.000], ["TopMetal1", 630.360, 350.000], ["TopMetal1", 728.760, 350.000], ["TopMetal1", 827.160, 350.000], ["TopMetal1", 925.560, 350.000], ["TopMetal1", 1023.960, 350.000], ["TopMetal1", 1122.360, 350.000], ["TopMetal1", 1220.760, 350.000], ["TopMetal1", 1319.160, 350.000], ["TopMetal1", 1417.560, 350.000], ["TopMetal1", 1515.960, 350.000], ["TopMetal1", 1614.360, 350.000], ["TopMetal1", 1712.760, 350.000], ["TopMetal1", 1811.160, 350.000], ["TopMetal1", 1909.560, 350.000], ["TopMetal1", 2007.960, 350.000], ["TopMetal1", 2106.360, 350.000], ["TopMetal1", 2204.760, 350.000], ["TopMetal1", 2303.160, 350.000], ["TopMetal1", 2401.560, 350.000], ["TopMetal1", 2499.960, 350.000], ["TopMetal1", 2598.360, 350.000], ["TopMetal1", 2696.760, 350.000], ["TopMetal1", 2795.160, 350.000], ["TopMetal1", 2893.560, 350.000], ["TopMetal1", 2991.960, 350.000], ["TopMetal1", 39.960, 550.000], ["TopMetal1", 138.360, 550.000], ["TopMetal1", 236.760, 550.000], ["TopMetal1", 335.160, 550.000], ["TopMetal1", 433.560, 550.000], ["TopMetal1", 531.960, 550.000], ["TopMetal1", 630.360, 550.000], ["TopMetal1", 728.760, 550.000], ["TopMetal1", 827.160, 550.000], ["TopMetal1", 925.560, 550.000], ["TopMetal1", 1023.960, 550.000], ["TopMetal1", 1122.360, 550.000], ["TopMetal1", 1220.760, 550.000], ["TopMetal1", 1319.160, 550.000], ["TopMetal1", 1417.560, 550.000], ["TopMetal1", 1515.960, 550.000], ["TopMetal1", 1614.360, 550.000], ["TopMetal1", 1712.760, 550.000], ["TopMetal1", 1811.160, 550.000], ["TopMetal1", 1909.560, 550.000], ["TopMetal1", 2007.960, 550.000], ["TopMetal1", 2106.360, 550.000], ["TopMetal1", 2204.760, 550.000], ["TopMetal1", 2303.160, 550.000], ["TopMetal1", 2401.560, 550.000], ["TopMetal1", 2499.960, 550.000], ["TopMetal1", 2598.360, 550.000], ["TopMetal1", 2696.760, 550.000], ["TopMetal1", 2795.160, 550.000], ["TopMetal1", 2893.560, 550.000], ["TopMetal1", 2991.960, 550.000], ["TopMetal1", 39.960, 750.000], ["TopMetal1", 138.360, 750.000], ["TopMetal1", 236.760, 750.000], ["TopMetal1", 335.160, 750.000], ["TopMetal1", 433.560, 750.000], ["TopMetal1", 531.960, 750.000], ["TopMetal1", 630.360, 750.000], ["TopMetal1", 728.760, 750.000], ["TopMetal1", 827.160, 750.000], ["TopMetal1", 925.560, 750.000], ["TopMetal1", 1023.960, 750.000], ["TopMetal1", 1122.360, 750.000], ["TopMetal1", 1220.760, 750.000], ["TopMetal1", 1319.160, 750.000], ["TopMetal1", 1417.560, 750.000], ["TopMetal1", 1515.960, 750.000], ["TopMetal1", 1614.360, 750.000], ["TopMetal1", 1712.760, 750.000], ["TopMetal1", 1811.160, 750.000], ["TopMetal1", 1909.560, 750.000], ["TopMetal1", 2007.960, 750.000], ["TopMetal1", 2106.360, 750.000], ["TopMetal1", 2204.760, 750.000], ["TopMetal1", 2303.160, 750.000], ["TopMetal1", 2401.560, 750.000], ["TopMetal1", 2499.960, 750.000], ["TopMetal1", 2598.360, 750.000], ["TopMetal1", 2696.760, 750.000], ["TopMetal1", 2795.160, 750.000], ["TopMetal1", 2893.560, 750.000], ["TopMetal1", 2991.960, 750.000], ["TopMetal1", 39.960, 950.000], ["TopMetal1", 138.360, 950.000], ["TopMetal1", 236.760, 950.000], ["TopMetal1", 335.160, 950.000], ["TopMetal1", 433.560, 950.000], ["TopMetal1", 531.960, 950.000], ["TopMetal1", 630.360, 950.000], ["TopMetal1", 728.760, 950.000], ["TopMetal1", 827.160, 950.000], ["TopMetal1", 925.560, 950.000], ["TopMetal1", 1023.960, 950.000], ["TopMetal1", 1122.360, 950.000], ["TopMetal1", 1220.760, 950.000], ["TopMetal1", 1319.160, 950.000], ["TopMetal1", 1417.560, 950.000], ["TopMetal1", 1515.960, 950.000], ["TopMetal1", 1614.360, 950.000], ["TopMetal1", 1712.760, 950.000], ["TopMetal1", 1811.160, 950.000], ["TopMetal1", 1909.560, 950.000], ["TopMetal1", 2007.960, 950.000], ["TopMetal1", 2106.360, 950.000], ["TopMetal1", 2204.760, 950.000], ["TopMetal1", 2303.160, 950.000], ["TopMetal1", 2401.560, 950.000], ["TopMetal1", 2499.960, 950.000], ["TopMetal1", 2598.360, 950.000], ["TopMetal1", 2696.760, 950.000], ["TopMetal1", 2795.160, 950.000], ["TopMetal1", 2893.560, 950.000], ["TopMetal1", 2991.960, 950.000], ["TopMetal1", 39.960, 1150.000], ["TopMetal1", 138.360, 1150.000], ["TopMetal1", 236.760, 1150.000], ["TopMetal1", 335.160, 1150.000], ["TopMetal1", 433.560, 1150.000], ["TopMetal1", 531.960, 1150.000], ["TopMetal1", 630.360, 1150.000], ["TopMetal1", 728.760, 1150.000], ["TopMetal1", 827.160, 1150.000], ["TopMetal1", 925.560, 1150.000], ["TopMetal1", 1023.960, 1150.000], ["TopMetal1", 1122.360, 1150.000], ["TopMetal1", 1220.760, 1150.000], ["TopMetal1", 1319.160, 1150.000], ["TopMetal1", 1417.560, 1150.000], ["TopMetal1", 1515.960, 1150.000], ["TopMetal1", 1614.360, 1150.000], ["TopMetal1", 1712.760, 1150.000], ["TopMetal1", 1811.160, 1150.000], ["TopMetal1", 1909.560, 1150.000], ["TopMetal1", 2007.960, 1150.000], ["TopMetal1", 2106.360, 1150.000], ["TopMetal1", 2204.760, 1150.000], ["TopMetal1", 2303.160, 1150.000], ["TopMetal1", 2401.560, 1150.000], ["TopMetal1", 2499.960, 1150.000], ["TopMetal1", 2598.360, 1150.000], ["TopMetal1", 2696.760, 1150.000], ["TopMetal1", 2795.160, 1150.000], ["TopMetal1", 2893.560, 1150.000], ["TopMetal1", 2991.960, 1150.000], ["TopMetal1", 39.960, 1350.000], ["TopMetal1", 138.360, 1350.000], ["TopMetal1", 236.760, 1350.000], ["TopMetal1", 335.160, 1350.000], ["TopMetal1", 433.560, 1350.000], ["TopMetal1", 531.960, 1350.000], ["TopMetal1", 630.360, 1350.000], ["TopMetal1", 728.760, 1350.000], ["TopMetal1", 827.160, 1350.000], ["TopMetal1", 925.560, 1350.000], ["TopMetal1", 1023.960, 1350.000], ["TopMetal1", 1122.360, 1350.000], ["TopMetal1", 1220.760, 1350.000], ["TopMetal1", 1319.160, 1350.000], ["TopMetal1", 1417.560, 1350.000], ["TopMetal1", 1515.960, 1350.000], ["TopMetal1", 1614.360, 1350.000], ["TopMetal1", 1712.760, 1350.000], ["TopMetal1", 1811.160, 1350.000], ["TopMetal1", 1909.560, 1350.000], ["TopMetal1", 2007.960, 1350.000], ["TopMetal1", 2106.360, 1350.000], ["TopMetal1", 2204.760, 1350.000], ["TopMetal1", 2303.160, 1350.000], ["TopMetal1", 2401.560, 1350.000], ["TopMetal1", 2499.960, 1350.000], ["TopMetal1", 2598.360, 1350.000], ["TopMetal1", 2696.760, 1350.000], ["TopMetal1", 2795.160, 1350.000], ["TopMetal1", 2893.560, 1350.000], ["TopMetal1", 2991.960, 1350.000], ["TopMetal1", 39.960, 1550.000], ["TopMetal1", 138.360, 1550.000], ["TopMetal1", 236.760, 1550.000], ["TopMetal1", 335.160, 1550.000], ["TopMetal1", 433.560, 1550.000], ["TopMetal1", 531.960, 1550.000], ["TopMetal1", 630.360, 1550.000], ["TopMetal1", 728.760, 1550.000], ["TopMetal1", 827.160, 1550.000], ["TopMetal1", 925.560, 1550.000], ["TopMetal1", 1023.960, 1550.000], ["TopMetal1", 1122.360, 1550.000], ["TopMetal1", 1220.760, 1550.000], ["TopMetal1", 1319.160, 1550.000], ["TopMetal1", 1417.560, 1550.000], ["TopMetal1", 1515.960, 1550.000], ["TopMetal1", 1614.360, 1550.000], ["TopMetal1", 1712.760, 1550.000], ["TopMetal1", 1811.160, 1550.000], ["TopMetal1", 1909.560, 1550.000], ["TopMetal1", 2007.960, 1550.000], ["TopMetal1", 2106.360, 1550.000], ["TopMetal1", 2204.760, 1550.000], ["TopMetal1", 2303.160, 1550.000], ["TopMetal1", 2401.560, 1550.000], ["TopMetal1", 2499.960, 1550.000], ["TopMetal1", 2598.360, 1550.000], ["TopMetal1", 2696.760, 1550.000], ["TopMetal1", 2795.160, 1550.000], ["TopMetal1", 2893.560, 1550.000], ["TopMetal1", 2991.960, 1550.000], ["TopMetal1", 39.960, 1750.000], ["TopMetal1", 138.360, 1750.000], ["TopMetal1", 236.760, 1750.000], ["TopMetal1", 335.160, 1750.000], ["TopMetal1", 433.560, 1750.000], ["TopMetal1", 531.960, 1750.000], ["TopMetal1", 630.360, 1750.000], ["TopMetal1", 728.760, 1750.000], ["TopMetal1", 827.160, 1750.000], ["TopMetal1", 925.560, 1750.000], ["TopMetal1", 1023.960, 1750.000], ["TopMetal1", 1122.360, 1750.000], ["TopMetal1", 1220.760, 1750.000], ["TopMetal1", 1319.160, 1750.000], ["TopMetal1", 1417.560, 1750.000], ["TopMetal1", 1515.960, 1750.000], ["TopMetal1", 1614.360, 1750.000], ["TopMetal1", 1712.760, 1750.000], ["TopMetal1", 1811.160, 1750.000], ["TopMetal1", 1909.560, 1750.000], ["TopMetal1", 2007.960, 1750.000], ["TopMetal1", 2106.360, 1750.000], ["TopMetal1", 2204.760, 1750.000], ["TopMetal1", 2303.160, 1750.000], ["TopMetal1", 2401.560, 1750.000], ["TopMetal1", 2499.960, 1750.000], ["TopMetal1", 2598.360, 1750.000], ["TopMetal1", 2696.760, 1750.000], ["TopMetal1", 2795.160, 1750.000], ["TopMetal1", 2893.560, 1750.000], ["TopMetal1", 2991.960, 1750.000], ["TopMetal1", 39.960, 1950.000], ["TopMetal1", 138.360, 1950.000], ["TopMetal1", 236.760, 1950.000], ["TopMetal1", 335.160, 1950.000], ["TopMetal1", 433.560, 1950.000], ["TopMetal1", 531.960, 1950.000], ["TopMetal1", 630.360, 1950.000], ["TopMetal1", 728.760, 1950.000], ["TopMetal1", 827.160, 1950.000], ["TopMetal1", 925.560, 1950.000], ["TopMetal1", 1023.960, 1950.000], ["TopMetal1", 1122.360, 1950.000], ["TopMetal1", 1220.760, 1950.000], ["TopMetal1", 1319.160, 1950.000], ["TopMetal1", 1417.560, 1950.000], ["TopMetal1", 1515.960, 1950.000], ["TopMetal1", 1614.360, 1950.000], ["TopMetal1", 1712.760, 1950.000], ["TopMetal1", 1811.160, 1950.000], ["TopMetal1", 1909.560, 1950.000], ["TopMetal1", 2007.960, 1950.000], ["TopMetal1", 2106.360, 1950.000], ["TopMetal1", 2204.760, 1950.000], ["TopMetal1", 2303.160, 1950.000], ["TopMetal1", 2401.560, 1950.000], ["TopMetal1", 2499.960, 1950.000], ["TopMetal1", 2598.360, 1950.000], ["TopMetal1", 2696.760, 1950.000], ["TopMetal1", 2795.160, 1950.000], ["TopMetal1", 2893.560, 1950.000], ["TopMetal1", 2991.960, 1950.000]]
# end generated by scripts/power_sources.py
