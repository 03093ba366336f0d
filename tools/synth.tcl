# gatesyn script: flat netlist of the block at the slow corner
# Inputs come from the environment, set by tools/flow.mk.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# Libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The SRAM view goes last, since the first file sets the units.
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, so the netlist holds plain flops only.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dl*}

# Register rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
foreach define $::env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $::env(SYNTH_TOP) -parameter ENGINES=$::env(ENGINES) {*}$::env(SYNTH_SOURCES)
link_design

# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL places stay, also where their enable is constant.
# They sit in the clock_gate wrapper as u_cell.
set gates [get_cells -hierarchical -quiet *.u_cell]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/stages

write_netlist $out/csl.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
