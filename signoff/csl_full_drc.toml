# DRC with the kit's main and extra rules on the routed block, run once outside the release
# (make full-drc); every other check is as in signoff/csl.toml.
include = "signoff/csl_common.toml"

# The flow's build folder; signoff run ... -D flow=build/other judges another run's layout
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/csl.v"
def = "$flow/eco/eco.def"
gds = "$flow/final/csl.gds"

[decks]
extra_rules = true
