# Scan shift mode, both clocks from the tester at 25 MHz

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds scan_en and test_mode high for the whole pattern load, so the clock
# gates stay open and core_rst_n bypasses its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Scan port budgets
# The tester gets 10 ns of each 40 ns shift cycle on either side of the block.
set scan_input_max 10.0
set scan_output_max 10.0

source [file join [file dirname [info script]] common.sdc]
