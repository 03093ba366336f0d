# Clock-path slew limit far under what the tree gives, read after the functional constraints
set_max_transition 0.05 -clock_path [get_clocks core_clk]
