include = "signoff/csl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/csl.v"
def = "build/flow/route/route.def"
gds = "build/flow/final/csl.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The layout is built on the PDK's own technology LEF, whose via rules (viaTop1Array and
# the like) the flow's copy of it names differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[timing]
max_fanout = 8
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
