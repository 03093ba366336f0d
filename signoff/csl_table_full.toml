# Sign-off of release 1.3: the table-full flag and the ID revision, made as a metal-only change on
# release 1.2's base layers (doc/release.rst, "Release 1.3"). The design is the patched copy that
# make eco-source writes; the reference netlist is that copy synthesized by the block's script, and
# the layout is release 1.2's routed database with eco/table_full.changes applied.
include = ["signoff/csl.limits.toml", "signoff/csl_checks.toml"]
design = "build/eco/source/design.json"

# The changed layout's folder; -D layout=build/flow judges release 1.2's layout against the change
# (its bench and gate-level runs must then fail)
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/flow/synth/csl.v"
def = "$layout/eco/eco.def"
gds = "$layout/final/csl.gds"

# Every cell of release 1.2, fill included, in its place, with the pins, their order, the outline and
# the clock tree as released; only Metal1 to Metal5 and Via1 to Via4 may change.
[frozen]
start = "build/flow/eco/eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only change on release 1.2's base layers: spare cells connected, nets rerouted on Metal1 to Metal5 and Via1 to Via4 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Faults on the lines that the RTL patch changed, each planted in the patched copy: the bench must
# fail on every one. No mutant of the sign-off's own draw falls on these lines.
[[fault]]
name = "flag_written_at_head"
build = "sed -i 's/markers_full\\[marker_tail\\] <= marker_full;/markers_full[marker_head] <= marker_full;/' build/eco/source/rtl/trk_out.sv && grep -q 'markers_full\\[marker_head\\] <= marker_full;' build/eco/source/rtl/trk_out.sv"
fails = "bench"

[[fault]]
name = "flag_not_queued"
build = "sed -i 's/head.drop, markers_full\\[marker_head\\], 43/head.drop, marker_full, 43/' build/eco/source/rtl/trk_out.sv && grep -q 'head.drop, marker_full, 43' build/eco/source/rtl/trk_out.sv"
fails = "bench"

[[fault]]
name = "flag_sticky"
build = "sed -i 's/markers_full\\[marker_tail\\] <= marker_full;/markers_full[marker_tail] <= marker_full | markers_full[marker_tail];/' build/eco/source/rtl/trk_out.sv && grep -q 'marker_full | markers_full' build/eco/source/rtl/trk_out.sv"
fails = "bench"

[[fault]]
name = "flag_at_511"
build = "sed -i 's/assign marker_full = head.record.cand_count\\[9\\];/assign marker_full = head.record.cand_count >= 10'\\''d511;/' build/eco/source/rtl/refit_drain.sv && grep -q 'cand_count >= 10' build/eco/source/rtl/refit_drain.sv"
fails = "bench"

[[fault]]
name = "id_of_release_1_2"
build = "sed -i \"s/ID_VALUE = 32'h4353_4C32/ID_VALUE = 32'h4353_4C31/\" build/eco/source/rtl/ahb_regs.sv && grep -q \"32'h4353_4C31\" build/eco/source/rtl/ahb_regs.sv"
fails = "bench"

# Hand-off views of release 1.3 committed in views/release_1.3/ equal the ones that make eco-views
# builds from the changed block. views/ itself holds release 1.2's, which signoff/csl.toml holds to
# the rebuilt base.
[[rebuilt]]
committed = "views/release_1.3/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/release_1.3/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/release_1.3/*.sdc"
built = "build/eco/views/*.sdc"

# As for the release: the kit's extra DRC rules are left out on a block of this size.
[decks]
extra_rules = false
