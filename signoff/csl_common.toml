# Sign-off of the frozen design, shared by signoff/csl.toml, signoff/csl_full_drc.toml and
# signoff/csl_metal_eco.toml: the locked limits, the checks and the design as frozen
include = ["signoff/csl.limits.toml", "signoff/csl_checks.toml"]
design = "design.json"

# Each configuration that includes this file names its own [files]: the released layout
# (signoff/csl.toml, signoff/csl_full_drc.toml) or a metal-only change on it
# (signoff/csl_metal_eco.toml).
