# Functional mode

# Clocks
create_clock -name core_clk -period 7.861 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan shift, the forced clock gates and the reset bypass are all off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan port budgets
# The scan ports are idle in functional mode. They keep the segment and track
# budgets so that no port is left untimed.
set scan_input_max 3.5
set scan_output_max 3.1

source [file join [file dirname [info script]] common.sdc]
