# Sign-off of the block. The checks and files shared with the full-deck DRC run are in
# signoff/csl_common.toml.
include = "signoff/csl_common.toml"

# The flow's build folder; signoff run ... -D flow=build/other judges another run's layout
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/csl.v"
def = "$flow/eco/eco.def"
gds = "$flow/final/csl.gds"

# Hand-off views committed in views/ equal the ones that make views builds from the routed block.
[[rebuilt]]
committed = "views/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$flow/views/*.sdc"

# The kit's extra DRC rules are left out, as a release run leaves them out for any block of over
# 10,000 cells; the main rules all run. signoff/csl_full_drc.toml runs them once.
[decks]
extra_rules = false

# Release 3.0's target: a die of at most 90% of release 2.0's 6,118,113 um2 (run s15), width 1.5
# times height (the block specification, "Floorplan"). The locked limits keep release 2.0's
# outline as their own goal.
[[goal]]
figure = "die_area_um2"
max = 5506302

# Release 2.0's target: at least 10% below release 1.3's 158.74 mW (run s12) on the same workload,
# typical corner, period and extraction (the block specification, "Power")
[[goal]]
figure = "power_mw"
max = 142.8
