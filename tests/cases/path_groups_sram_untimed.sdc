# Broken input for the path-group table: every SRAM input made untimed, so the group
# "into the SRAMs" finds no path and the table must fail
set_false_path -to [get_pins -of_objects [get_cells -hier -filter is_memory] -filter "direction == input"]
