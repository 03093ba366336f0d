# Sign-off of the block. The checks and files shared with the full-deck DRC run are in
# signoff/csl_common.toml.
include = "signoff/csl_common.toml"

# The kit's extra DRC rules are left out, as a release run leaves them out for any block of over
# 10,000 cells; the main rules all run. signoff/csl_full_drc.toml runs them once.
[decks]
extra_rules = false
