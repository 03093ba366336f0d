# DRC with the kit's main and extra rules on the routed block, run once outside the release
# (make full-drc); every other check is as in signoff/csl.toml.
include = "signoff/csl_common.toml"

[decks]
extra_rules = true
