# Sign-off of a metal-only change on the released layout (make metal-eco, flow/metal_eco.tcl):
# every check of the block on the changed layout, and the frozen check against the released routed
# database as make rebuilds it. Run on a scratch build, not for a release; the trial change list is
# flow/metal_eco_trial.changes (doc/integration.rst, "Spare cells and metal-only changes").
include = "signoff/csl_common.toml"

[files]
synth = "build/flow/synth/csl.v"
def = "build/metal_eco/eco/eco.def"
gds = "build/metal_eco/final/csl.gds"

# The change connects spare cells and nets on the signal layers alone: the base layers (every
# cell, fill included, in its place), the pins, their order, the outline and the clock tree stay as
# released. A change that uses a spare flip-flop on another clock net lists clock_tree under
# except, with its reason. The check holds the layers that it names unchanged (with Metal1 to
# Metal5 and their vias named, it failed on exactly the changed wires, run t02), so it names the
# wiring layers that such a change must not touch; Metal1 to Metal5 and Via1 to Via4 are left free.
[frozen]
start = "build/flow/eco/eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the released base layers: spare cells connected, nets rerouted on Metal1 to Metal5 and Via1 to Via4 only"

# As for the release: the kit's extra DRC rules are left out on a block of this size.
[decks]
extra_rules = false
