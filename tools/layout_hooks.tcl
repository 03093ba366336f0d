# Hooks of the layout scripts: the steps that use laypnr's own commands, outside OpenROAD's set.
# flow/route.tcl sources this file through LAYOUT_HOOKS, which tools/flow.mk sets.

# Keep the given nets (timer objects) to a layer range such as Metal4-Metal5; ways into pins
# may leave it, and nets behind new buffers take it over.
proc keep_net_layers {nets range} {
  set_net_routing -layers $range $nets
}

# A trial that can be taken back with its wiring, parasitics and constraints
proc trial_begin {} {
  begin_trial
}
proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Setup and hold repair on extracted parasitics: each round repairs, routes and extracts again,
# and a round that does not gain is taken back. design_args go to the slew and capacitance repair.
proc repair_extracted_routes {rounds setup_margin hold_margin rules drc_file design_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args $design_args \
    -route_args [list -output_drc $drc_file -verbose 1]
}

# Evens out the routed clock trees by skew alone: each round reroutes and extracts the changed
# clock nets, and a round that does not lower the skew is taken back.
proc even_routed_clock_tree {max_skew rounds rules drc_file} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds $rounds -more_rounds \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_file]
}
