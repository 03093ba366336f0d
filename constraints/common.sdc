# Shared by the func and shift modes

# Drivers and loads
# Every neighbour of the block is on-chip logic, so a buf_4 drives each input
# (clocks included) and each output sees 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Transition limits
# Data at 1.0 ns stays below the cells' third table point (1.26 ns), so no delay is read off the
# tables' last segment up to their 2.5 ns edge, and is 13% of the core period. The SRAM inputs
# keep their own 0.6 ns limit. Clock nets at 0.5 ns keep every tree pin in the tables' first
# two segments, and the longest trunk nets on Metal4 and Metal5 reach 0.40 ns at the slow
# corner with max RC.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Segment receiver, west edge
set segment_inputs [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core_outside -max 3.5 $segment_inputs
set_input_delay {*}$core_outside -min 0.0 $segment_inputs

# Track serializer, east edge
set_input_delay {*}$core_outside -max 3.5 [get_ports trk_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports trk_ready]
set track_outputs [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core_outside -max 3.1 $track_outputs
set_output_delay {*}$core_outside -min 0.0 $track_outputs

# AHB-Lite bridge, south edge
# fabric_rst_n is the bus reset and the bridge releases it on a fabric_clk edge,
# so it is timed like the other bus inputs, recovery and removal included.
set ahb_inputs [get_ports {fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan chains
# Chains 0 to 14 shift on core_clk and chain 15 on fabric_clk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_input_max $scan_core_in
set_input_delay {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max $scan_output_max $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out
set_input_delay {*}$fabric_outside -max $scan_input_max [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max $scan_output_max [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[15]}]

# Core reset
# core_rst_n is asserted asynchronously and released through the core reset
# synchronizer, so only its wire delay is bounded, to one functional core period.
# In test mode it reaches the core registers directly and the tester holds it
# steady around the shift edges.
set_max_delay -ignore_clock_latency 7.861 -from [get_ports core_rst_n]
# The synchronizer absorbs a release close to a clock edge, so removal is not checked.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings
# Configuration and the fabric reset status enter the core through two-flop
# synchronizers, and the configuration data is held still while the request is up.
# One functional core period, in every mode, lets the data settle before the
# synchronized request is seen.
set_max_delay -ignore_clock_latency 7.861 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The fabric reset status is taken straight from fabric_rst_n, whose 9 ns outside
# budget counts in this path, so it gets that budget plus one core period.
set_max_delay -ignore_clock_latency 16.861 -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
# Acknowledges, the core reset status and the counter snapshot return the same way,
# bounded by one functional fabric period.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
