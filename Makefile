# Implementation flow of the curler segment linker
# The tools' own commands live in tools/flow.mk; see tools/README.rst.

THREADS ?= 8
# The trial runs may override the engine count; the default is the RTL's own.
ENGINES ?= $(shell sed -n 's/.*parameter int ENGINES = \([0-9]*\).*/\1/p' rtl/csl.sv)
DESIGN ?= design.json
SDC ?= constraints/func.sdc
SDC_FILES = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
FLOW ?= build/flow
VIEWS ?= $(FLOW)/views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

TOP := $(shell tclsh flow/design.tcl $(DESIGN) top)
RTL_FILES := $(shell tclsh flow/design.tcl $(DESIGN) files)
RTL_DEFINES := $(shell tclsh flow/design.tcl $(DESIGN) defines)

.DEFAULT_GOAL := all
include flow/config.mk
include tools/flow.mk
include tools/equiv.mk
include tools/power.mk
include tools/gate_proof.mk

.PHONY: all rules synth floorplan place report unit-report check check-cases cts route eco gds clean tool-versions FORCE
all: report check

# A stage reruns when the content of its inputs changes. Each stamp holds a hash of
# its inputs and is rewritten only when that hash changes, so dates alone move nothing.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Rules from the PDK
RULES_INPUTS := flow/rules.tcl $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(FLOW)/rules.stamp: FORCE
	$(call stamp,$(RULES_INPUTS))
$(FLOW)/rules/rules.tcl: $(FLOW)/rules.stamp
	tclsh flow/rules.tcl $(FLOW)/rules
rules: $(FLOW)/rules/rules.tcl

# Synthesis
SYNTH_INPUTS := tools/synth.tcl tools/flow.mk $(DESIGN) $(RTL_FILES) $(SDC_FILES)
$(FLOW)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),ENGINES=$(ENGINES) DEFINES=$(RTL_DEFINES))
$(FLOW)/synth/csl.v: $(FLOW)/synth.stamp
	$(call synthesize,$(FLOW)/synth)
synth: $(FLOW)/synth/csl.v

# Floorplan: outline, macros, pins, grid, scan swap
FLOORPLAN_INPUTS := $(FLOW)/synth.stamp $(FLOW)/rules.stamp flow/floorplan.tcl flow/units.tcl flow/pdn.tcl flow/scan_swap.tcl $(SDC_FILES) $(PIN_REFERENCE_LEF)
$(FLOW)/floorplan.stamp: FORCE $(FLOW)/synth.stamp $(FLOW)/rules.stamp
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))
$(FLOW)/floorplan/floorplan.odb: $(FLOW)/floorplan.stamp $(FLOW)/synth/csl.v $(FLOW)/rules/rules.tcl
	$(call layout,$(FLOW)/floorplan,flow/floorplan.tcl,NETLIST=$(abspath $(FLOW)/synth/csl.v))
floorplan: $(FLOW)/floorplan/floorplan.odb

# Channel budget of the floorplan: the nets between units, the clock trunk and the core reset tree
# on their shortest paths through the channels, the column gap, the zones and the Metal5 over the
# macro rows, against the usable tracks of each cross-section and of each macro pin strip
.PHONY: channel-budget channel-budget-case
CHANNEL_BUDGET_INPUTS := $(FLOW)/floorplan.stamp scripts/channel_budget.tcl flow/units.tcl flow/clock_trunk.tcl
FLOORPLAN_DATABASE = $(abspath $(FLOW)/floorplan/floorplan.odb)
FLOORPLAN_SETTINGS = $(abspath $(FLOW)/floorplan/floorplan_settings.tcl)
$(FLOW)/channel_budget.stamp: FORCE $(FLOW)/floorplan.stamp
	$(call stamp,$(CHANNEL_BUDGET_INPUTS),ROUTE_LAYER_ADJUSTMENT=$(ROUTE_LAYER_ADJUSTMENT))
$(FLOW)/floorplan/channel_budget.rpt: $(FLOW)/channel_budget.stamp $(FLOW)/floorplan/floorplan.odb
	$(call layout,$(FLOW)/floorplan,scripts/channel_budget.tcl,DATABASE=$(FLOORPLAN_DATABASE) SETTINGS=$(FLOORPLAN_SETTINGS) \
	    ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)")
channel-budget: $(FLOW)/floorplan/channel_budget.rpt
	@sed -n '/^Worst/,/^$$/p;/^Cross-sections/,/^$$/p' $<

# The budget must stop on a unit without a region (a copy of the settings without accum_s2's) and
# on a net without a driver (a copy of the database in which one net between two units lost it)
BUDGET_REGION_CASE ?= $(FLOW)/cases/channel_budget/region_removed
DRIVER_CASE ?= $(FLOW)/cases/channel_budget/driver_removed
channel-budget-case: $(FLOW)/floorplan/floorplan.odb
	@mkdir -p $(BUDGET_REGION_CASE)
	tclsh tests/cases/region_removed.tcl $(FLOORPLAN_SETTINGS) accum_s2 $(BUDGET_REGION_CASE)/floorplan_settings.tcl
	@if ( $(call layout,$(BUDGET_REGION_CASE),scripts/channel_budget.tcl,DATABASE=$(FLOORPLAN_DATABASE) \
	    SETTINGS=$(abspath $(BUDGET_REGION_CASE))/floorplan_settings.tcl ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)") ) > /dev/null; then \
	  echo "case region_removed: the budget passed"; exit 1; fi
	@grep -q "channel budget: units with no region .*accum_s2" $(BUDGET_REGION_CASE)/channel_budget.log \
	  || { echo "case region_removed: the budget did not name accum_s2"; exit 1; }
	@echo "case region_removed: caught, $$(grep -o 'channel budget: units with no region.*' $(BUDGET_REGION_CASE)/channel_budget.log | head -1)"
	$(call layout,$(DRIVER_CASE),tests/cases/driver_removed.tcl,DATABASE=$(FLOORPLAN_DATABASE))
	@if ( $(call layout,$(DRIVER_CASE),scripts/channel_budget.tcl,DATABASE=$(abspath $(DRIVER_CASE))/driver_removed.odb \
	    SETTINGS=$(FLOORPLAN_SETTINGS) ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)") ) > /dev/null; then \
	  echo "case driver_removed: the budget passed"; exit 1; fi
	@grep -q -F -- "$$(cat $(DRIVER_CASE)/driver_removed.planted) (0 drivers)" $(DRIVER_CASE)/channel_budget.log \
	  || { echo "case driver_removed: the budget did not name the net"; exit 1; }
	@echo "case driver_removed: caught, $$(grep -o 'channel budget: nets without a single driver.*' $(DRIVER_CASE)/channel_budget.log | head -1)"
	rm -f $(DRIVER_CASE)/driver_removed.odb

# Placement: global placement, scan stitch, detailed placement
PLACE_INPUTS := $(FLOW)/floorplan.stamp flow/place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/tie_trees.tcl flow/location_groups.tcl flow/libraries.tcl \
	flow/spares.tcl flow/spare_kinds.tsv $(filter-out none,$(SPARE_CLUSTERS))
$(FLOW)/place.stamp: FORCE $(FLOW)/floorplan.stamp
	$(call stamp,$(PLACE_INPUTS),$(FLOW_SETTINGS) THREADS=$(THREADS))
$(FLOW)/place/place.odb: $(FLOW)/place.stamp $(FLOW)/floorplan/floorplan.odb
	$(call layout,$(FLOW)/place,flow/place.tcl,FLOORPLAN=$(abspath $(FLOW)/floorplan))
place: $(FLOW)/place/place.odb

# Reports: timing, densities, congestion, picture
REPORT_INPUTS := $(FLOW)/place.stamp flow/report.tcl flow/picture.tcl
$(FLOW)/report.stamp: FORCE $(FLOW)/place.stamp
	$(call stamp,$(REPORT_INPUTS))
$(FLOW)/report/timing.rpt: $(FLOW)/report.stamp $(FLOW)/place/place.odb
	$(call layout,$(FLOW)/report,flow/report.tcl,FLOORPLAN=$(abspath $(FLOW)/floorplan) PLACE=$(abspath $(FLOW)/place))
	cd $(FLOW)/report && env QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FLOW)/place/place.def) \
	    IMAGE=$(abspath $(FLOW)/report/place.png) openroad -exit -no_splash $(abspath flow/picture.tcl) > picture.log 2>&1
report: $(FLOW)/report/timing.rpt

# Units against their regions, SRAM read-data capture registers
UNIT_REPORT_INPUTS := $(FLOW)/place.stamp flow/unit_report.tcl flow/units.tcl
$(FLOW)/unit_report.stamp: FORCE $(FLOW)/place.stamp
	$(call stamp,$(UNIT_REPORT_INPUTS))
$(FLOW)/report/units.rpt: $(FLOW)/unit_report.stamp $(FLOW)/place/place.odb
	$(call layout,$(FLOW)/report,flow/unit_report.tcl,FLOORPLAN=$(abspath $(FLOW)/floorplan) PLACE=$(abspath $(FLOW)/place))
unit-report: $(FLOW)/report/units.rpt

# Clock tree, setup and hold repair
CTS_INPUTS := $(FLOW)/place.stamp flow/cts.tcl
$(FLOW)/cts.stamp: FORCE $(FLOW)/place.stamp
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS) THREADS=$(THREADS))
$(FLOW)/cts/cts.odb: $(FLOW)/cts.stamp $(FLOW)/place/place.odb
	$(call layout,$(FLOW)/cts,flow/cts.tcl,PLACE=$(abspath $(FLOW)/place) $(CTS_SETTINGS))
cts: $(FLOW)/cts/cts.odb

# Global route, antenna repair, detailed route and fill
ROUTE_INPUTS := $(FLOW)/cts.stamp flow/route.tcl flow/clock_trunk.tcl flow/congestion_margin.tcl tools/layout_hooks.tcl
$(FLOW)/route.stamp: FORCE $(FLOW)/cts.stamp
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS) THREADS=$(THREADS))
$(FLOW)/route/route.def: $(FLOW)/route.stamp $(FLOW)/cts/cts.odb
	$(call layout,$(FLOW)/route,flow/route.tcl,CTS=$(abspath $(FLOW)/cts) THREADS=$(THREADS) $(ROUTE_SETTINGS))
route: $(FLOW)/route/route.def

# Extraction of the routed wires as the sign-off extracts them: $(call extract,DEF,SPEF)
extract = env DEF=$(abspath $(1)) SPEF=$(abspath $(2)) openroad -exit -no_splash -threads $(THREADS) \
	    $(abspath flow/extract.tcl) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# ECO on the routed block: repairs at the sign-off's corners, an optional change list, and the
# final layout's timing at each corner on its own extraction
FINAL := $(FLOW)/eco
ECO_INPUTS := $(FLOW)/route.stamp flow/eco.tcl flow/eco_clock.tcl tools/layout_hooks.tcl flow/tie_trees.tcl flow/location_groups.tcl flow/extract.tcl flow/libraries.tcl flow/final_timing.tcl \
	scripts/scale_spef.py $(ECO_CHANGES)
$(FLOW)/eco.stamp: FORCE $(FLOW)/route.stamp
	$(call stamp,$(ECO_INPUTS),$(ECO_SETTINGS) $(ROUTE_SETTINGS) THREADS=$(THREADS))
$(FINAL)/eco.def: $(FLOW)/eco.stamp $(FLOW)/route/route.def
	mkdir -p $(FINAL)
	$(call extract,$(FLOW)/route/route.def,$(FINAL)/route.spef)
	$(call layout,$(FINAL),flow/eco_clock.tcl,DATABASE=$(abspath $(FLOW)/route/route.odb) SPEF=$(abspath $(FINAL)/route.spef) \
	    THREADS=$(THREADS) $(ECO_SETTINGS) $(ROUTE_SETTINGS))
	$(call extract,$(FINAL)/eco_clock.def,$(FINAL)/eco_clock.spef)
	$(call layout,$(FINAL),flow/eco.tcl,DATABASE=$(abspath $(FINAL)/eco_clock.odb) SPEF=$(abspath $(FINAL)/eco_clock.spef) \
	    THREADS=$(THREADS) $(ECO_SETTINGS) $(ROUTE_SETTINGS) ECO_CHANGES=$(if $(ECO_CHANGES),$(abspath $(ECO_CHANGES))))
	$(call extract,$(FINAL)/eco.def,$(FINAL)/eco.spef)
	@for entry in $(foreach corner,$(VIEW_CORNERS),$(corner):$(SPEF_SCALE_$(corner))); do \
	  corner=$${entry%%:*}; \
	  $(PYTHON) scripts/scale_spef.py $(FINAL)/eco.spef $${entry#*:} $(FINAL)/eco_$$corner.spef || exit 1; \
	  $(call layout,$(FINAL),flow/final_timing.tcl,CORNER=$$corner DATABASE=$(abspath $(FINAL)/eco.odb) \
	    SPEF=$(abspath $(FINAL))/eco_$$corner.spef) || exit 1; \
	  head -3 $(FINAL)/timing_$$corner.rpt; \
	done
	@head -1 $(FINAL)/changes.rpt
eco: $(FINAL)/eco.def

# Layout: final DEF with the PDK's cell and SRAM views
PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_INPUTS := $(FLOW)/eco.stamp flow/gds.py
$(FLOW)/gds.stamp: FORCE $(FLOW)/eco.stamp
	$(call stamp,$(GDS_INPUTS))
$(FLOW)/final/csl.gds: $(FLOW)/gds.stamp $(FINAL)/eco.def
	mkdir -p $(FLOW)/final
	$(PYTHON) flow/gds.py $(FINAL)/eco.def $@ > $(FLOW)/final/gds.log 2>&1 || { tail -20 $(FLOW)/final/gds.log; exit 1; }
gds: $(FLOW)/final/csl.gds

# Floorplan and scan targets on the placed design, units in their regions
check: $(FLOW)/place/place.odb $(FLOW)/report/units.rpt
	env $(FLOORPLAN_CHECK_SETTINGS) tclsh flow/check_floorplan.tcl $(FLOW)/place/place.def \
	    $(FLOW)/floorplan/floorplan_settings.tcl $(FLOW)/rules/rules.tcl $(FLOW)/place/scan_chains.txt $(FLOW)/report/units.rpt

# The check must fail on a copy with one macro turned the wrong way, on settings with one unit's
# region moved 500 um east (with a unit report made against them, and with the placed block's own
# report, which no longer matches them), on settings with another utilization target, and on a
# unit report cut off before its unit lines
CASE_REGION_UNIT ?= seg
REGION_CASE := $(FLOW)/cases/region_moved
UTILIZATION_CASE := $(FLOW)/cases/utilization_changed
check-cases: $(FLOW)/place/place.odb $(FLOW)/report/units.rpt
	env $(FLOORPLAN_CHECK_SETTINGS) tclsh tests/cases/macro_flipped.tcl $(FLOW)
	env $(FLOORPLAN_CHECK_SETTINGS) tclsh tests/cases/die_aspect_changed.tcl $(FLOW)
	tclsh tests/cases/region_moved.tcl $(FLOW)/floorplan/floorplan_settings.tcl $(CASE_REGION_UNIT) $(REGION_CASE)
	cp $(FLOW)/floorplan/units.txt $(REGION_CASE)/units.txt
	$(call layout,$(REGION_CASE),flow/unit_report.tcl,FLOORPLAN=$(abspath $(REGION_CASE)) PLACE=$(abspath $(FLOW)/place))
	env $(FLOORPLAN_CHECK_SETTINGS) tclsh tests/cases/check_fails.tcl region_moved "FAIL unit $(CASE_REGION_UNIT): share " \
	    $(FLOW) $(REGION_CASE)/floorplan_settings.tcl $(REGION_CASE)/units.rpt
	env $(FLOORPLAN_CHECK_SETTINGS) tclsh tests/cases/check_fails.tcl region_moved_old_report \
	    "FAIL unit $(CASE_REGION_UNIT): the unit report's region " $(FLOW) $(REGION_CASE)/floorplan_settings.tcl $(FLOW)/report/units.rpt
	tclsh tests/cases/utilization_changed.tcl $(FLOW)/floorplan/floorplan_settings.tcl 0.66 $(UTILIZATION_CASE)
	env $(FLOORPLAN_CHECK_SETTINGS) tclsh tests/cases/check_fails.tcl utilization_changed \
	    "FAIL utilization target 0.66, $(CORE_UTILIZATION) expected" $(FLOW) $(UTILIZATION_CASE)/floorplan_settings.tcl $(FLOW)/report/units.rpt
	mkdir -p $(FLOW)/cases
	head -n 30 $(FLOW)/report/units.rpt > $(FLOW)/cases/units_cut_off.rpt
	env $(FLOORPLAN_CHECK_SETTINGS) tclsh tests/cases/check_fails.tcl units_cut_off "FAIL unit report has no unit lines" \
	    $(FLOW) $(FLOW)/floorplan/floorplan_settings.tcl $(FLOW)/cases/units_cut_off.rpt

clean:
	rm -rf $(FLOW)


# Pictures of the routed block (doc/routed.png and doc/congestion.png, committed): cells by unit
# on the final layout, and the global router's demand over the free tracks on the last full
# global route, the one laid anew after the repairs where the route stage kept it
doc/routed.png: $(FINAL)/eco.def flow/picture_units.py
	$(PYTHON) flow/picture_units.py $(FINAL)/eco.def $@
CONGESTION_GUIDE = $(or $(wildcard $(FLOW)/route/route_anew.guide),$(FLOW)/route/route.guide)
doc/congestion.png: $(FLOW)/route/route.def flow/picture_congestion.py flow/picture_units.py
	env ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)" $(PYTHON) flow/picture_congestion.py $(FLOW)/route/route.def $@ \
	    $(CONGESTION_GUIDE) $(FLOW)/route/congestion_detailed.rpt
.PHONY: pictures
pictures: doc/routed.png doc/congestion.png

# Own checks beside sign-off: equivalence, scan shift and four-state reset
CHECKS ?= build/checks
# The last stage that has a database: route, else the clock tree, else placement
NETLIST_DATABASE ?= $(lastword $(wildcard $(FLOW)/place/place.odb $(FLOW)/cts/cts.odb $(FLOW)/route/route.odb $(FINAL)/eco.odb))
SYNTH_NETLIST ?= $(FLOW)/synth/csl.v
SYNTH_STAGES ?= $(FLOW)/synth/stages
SCAN_CHAINS ?= $(FLOW)/place/scan_chains.txt
XPROP_RTL ?= $(abspath $(RTL_FILES))
XPROP_TB ?= tests/xprop_tb.sv
CELL_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
.PHONY: equiv equiv-synth equiv-layout scan-shift xprop equiv-case scan-shift-case xprop-case

# Netlist of the last database; rewritten on every call, since it takes a second
$(CHECKS)/netlist/csl.v: FORCE
	@test -n "$(NETLIST_DATABASE)" -a -f "$(NETLIST_DATABASE)" || { echo "missing database '$(NETLIST_DATABASE)'"; exit 1; }
	$(call layout,$(CHECKS)/netlist,flow/write_netlist.tcl,DATABASE=$(abspath $(NETLIST_DATABASE)) NETLIST_NAME=csl.v)

# Equivalence with the RTL, first the synthesized netlist, then the laid-out one
equiv: equiv-synth equiv-layout
equiv-synth:
	$(call equivalence,$(CHECKS)/equiv/synth,$(SYNTH_NETLIST),$(SYNTH_STAGES))
equiv-layout: $(CHECKS)/netlist/csl.v | equiv-synth
	$(call equivalence,$(CHECKS)/equiv/layout,$(CHECKS)/netlist/csl.v,$(SYNTH_STAGES))

# Shift through every chain, against the chain order file
scan-shift: $(CHECKS)/netlist/csl.v
	mkdir -p $(CHECKS)/scan
	tclsh scripts/scan_chain_table.tcl $(SCAN_CHAINS) $(CHECKS)/scan/scan_chains.svh
	printf '%s\n' +incdir+$(abspath $(CHECKS)/scan) $(CELL_MODELS) $(abspath $(CHECKS)/netlist/csl.v tests/scan_shift_tb.sv) \
	    > $(CHECKS)/scan/files.f
	$(call simulate,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan/scan_shift.log,SCAN SHIFT PASS)

# No unknown control output after both resets, on the RTL
xprop:
	mkdir -p $(CHECKS)/xprop
	printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(CELL_MODELS) $(XPROP_RTL) $(abspath $(XPROP_TB)) > $(CHECKS)/xprop/files.f
	$(call simulate,$(CHECKS)/xprop/files.f,xprop_tb,$(CHECKS)/xprop/xprop.log,XPROP PASS)

# The testbench's two_engines case on a copy of the top whose ENGINES default is BENCH_ENGINES, since
# the bench may not override the RTL's parameters. Two is the smallest engine count of the
# specification, and the drain must still skip entries at one read a clock there.
BENCH_ENGINES ?= 2
BENCH_ENGINES_DIR ?= build/bench_engines
BENCH_FILES ?= model/csl_model_pkg.sv tb/csl_tb.sv
.PHONY: bench-two-engines
bench-two-engines:
	mkdir -p $(BENCH_ENGINES_DIR)
	{ echo "// Generated by make bench-two-engines from rtl/csl.sv with ENGINES = $(BENCH_ENGINES); never edit"; \
	  sed 's/\(parameter int ENGINES = \)[0-9]*/\1$(BENCH_ENGINES)/' rtl/csl.sv; } > $(BENCH_ENGINES_DIR)/csl.sv
	grep -q 'parameter int ENGINES = $(BENCH_ENGINES)$$' $(BENCH_ENGINES_DIR)/csl.sv \
	  || { echo "no ENGINES default in rtl/csl.sv"; exit 1; }
	printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(CELL_MODELS) \
	    $(abspath $(filter-out rtl/csl.sv,$(RTL_FILES)) $(BENCH_ENGINES_DIR)/csl.sv $(BENCH_FILES)) > $(BENCH_ENGINES_DIR)/files.f
	$(call simulate_bench,$(BENCH_ENGINES_DIR)/files.f,csl_tb,$(BENCH_ENGINES_DIR)/two_engines.log,+test=two_engines)

# Release 1.3's RTL of the gated units and the files they read, with release 3.1's mends of the
# drain and the dropped-window count, the reference of make gate-proof. CI's checkout may have no
# history, so the copies are committed.
GATE_PROOF_COMMIT := 12512c3579878d277db7a00a7b991094bcb8a3c8
GATE_PROOF_MENDS := tests/cases/release_3_1_mends.patch
GATE_PROOF_REFERENCE_FILES := csl_pkg.sv sram_512x64.sv clock_gate.sv cos_rom.sv inv_sine_rom.sv $(addsuffix .sv,$(GATED_UNITS))
.PHONY: gate-proof-reference
gate-proof-reference:
	mkdir -p $(GATE_PROOF_REFERENCE)
	for file in $(GATE_PROOF_REFERENCE_FILES); do \
	  git show $(GATE_PROOF_COMMIT):rtl/$$file > $(GATE_PROOF_REFERENCE)/$$file || exit 1; \
	done
	patch -d $(GATE_PROOF_REFERENCE) -p2 --quiet < $(GATE_PROOF_MENDS)
	echo "Generated by make gate-proof-reference from commit $(GATE_PROOF_COMMIT) (release 1.3) and $(GATE_PROOF_MENDS) (release 3.1); never edit these files." \
	    > $(GATE_PROOF_REFERENCE)/README

# Each check must fail on its broken input
equiv-case:
	tclsh tests/cases/equiv_gate_swapped.tcl $(SYNTH_NETLIST) $(SYNTH_STAGES) $(CHECKS)/cases/equiv
scan-shift-case:
	tclsh tests/cases/scan_order_swapped.tcl $(SCAN_CHAINS) $(CHECKS)/cases/scan
xprop-case:
	tclsh tests/cases/xprop_reset_removed.tcl $(CHECKS)/cases/xprop

# The clock gates' hold assertions must fire in the sign-off's bench on a copy of the design whose
# flag gates in the map miss a window's first token
GATE_CASE ?= $(CHECKS)/cases/gate_wrong_enable
.PHONY: gate-assertion-case
gate-assertion-case:
	rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)
	cp -r design.json rtl tb model signoff doc flow constraints $(GATE_CASE)
	patch -d $(GATE_CASE) -p1 --quiet < tests/cases/gate_wrong_enable.patch
	@if (cd $(GATE_CASE) && signoff run signoff/csl.toml --only bench --out build/signoff/case -j $(SIGNOFF_JOBS)) \
	    > $(GATE_CASE).log 2>&1; then echo "case gate_wrong_enable: the bench passed"; exit 1; fi
	@grep -q 'Assertion failed in .*flag_hold' $(GATE_CASE).log \
	  || { tail -20 $(GATE_CASE).log; echo "case gate_wrong_enable: no flag gate assertion fired"; exit 1; }
	@echo "case gate_wrong_enable: caught, $$(grep -o 'Assertion failed in [^;]*' $(GATE_CASE).log | head -1)"

# Spare-cell clusters: the table of places and flip-flop clocks, generated from a placed layout
# (release 3.0's placement of run r40, made with no spares, for the committed table); the reach of every kind and of the
# ungated flip-flops on the final layout against the plan's bounds; and the broken cases, the final
# layout with one cluster taken out and with a unit's ungated flip-flops moved onto a gated branch.
# The bounds on the distance from any core-clock register to the nearest spare flip-flop on the
# ungated clock and from such a flip-flop to the nearest ungated register (um, Manhattan), and the
# unit that the second case takes them from
# The plan aims every register within 1,000 um of an ungated spare flip-flop; the check allows
# 1,100 um, since placement goes on around the clusters once they are set.
SPARE_PLAN_UNGATED ?= 1000
SPARE_REACH_UNGATED ?= 1100
SPARE_UNGATED_NEAR ?= 200
SPARE_UNGATED_CASE_UNIT ?= gen_engine[2]
.PHONY: spare-plan spare-reach spare-reach-case spare-reach-ungated-case
SPARE_PLAN_FLOW ?= build/flow_r40
SPARE_PLAN_SOURCE ?= of release 3.0's placement in run r40
SPARES ?= $(FLOW)/spares
SPARE_BOUNDS = --bound $(SPARE_REACH) --channel-bound $(SPARE_REACH_CHANNEL) --ungated-bound $(SPARE_REACH_UNGATED) \
	--ungated-near $(SPARE_UNGATED_NEAR)
spare-plan:
	$(PYTHON) scripts/spare_plan.py $(SPARE_PLAN_FLOW)/place/place.def $(SPARE_PLAN_FLOW)/floorplan/floorplan_settings.tcl \
	    flow/spare_clusters.tsv --ungated-bound $(SPARE_PLAN_UNGATED) --source "$(SPARE_PLAN_SOURCE)"
spare-reach: $(FINAL)/eco.def
	$(PYTHON) scripts/spare_reach.py $(FINAL)/eco.def flow/spare_kinds.tsv flow/spare_clusters.tsv $(SPARES)/spare_reach.rpt \
	    $(SPARE_BOUNDS) --pending signoff/pending
# The second case runs with the first, so that every run of the first also shows it
spare-reach-case: $(FINAL)/eco.def spare-reach-ungated-case
	$(PYTHON) tests/cases/spare_cluster_removed.py $(FINAL)/eco.def flow/spare_kinds.tsv flow/spare_clusters.tsv \
	    $(SPARES)/cases $(SPARE_CASE_CLUSTER) $(SPARE_BOUNDS)
spare-reach-ungated-case: $(FINAL)/eco.def
	$(PYTHON) tests/cases/spare_ungated_removed.py $(FINAL)/eco.def flow/spare_kinds.tsv flow/spare_clusters.tsv \
	    $(SPARES)/cases '$(SPARE_UNGATED_CASE_UNIT)' $(SPARE_BOUNDS)

# Metal-only change on the released routed block (flow/metal_eco.tcl; doc/integration.rst,
# "Spare cells and metal-only changes"): a change list of net and connect commands, applied to
# the released database as make rebuilds it, routed on the signal layers, with its own extraction,
# timing at each corner, GDS and netlist in $(METAL_ECO). The trial change list and its sign-off
# configuration are flow/metal_eco_trial.changes and signoff/csl_metal_eco.toml.
.PHONY: metal-eco metal-eco-case
METAL_ECO ?= build/metal_eco
METAL_ECO_START ?= $(FINAL)/eco.odb
METAL_ECO_CHANGES ?= flow/metal_eco_trial.changes
# The released layout is taken as it stands, never rebuilt from here, so that another thread count
# or setting on this call can't redo the release's stages.
metal-eco:
	@test -f $(METAL_ECO_START) || { echo "metal-eco: no released database $(METAL_ECO_START); make eco first"; exit 1; }
	rm -rf $(METAL_ECO) && mkdir -p $(METAL_ECO)/eco $(METAL_ECO)/final
	$(call layout,$(METAL_ECO)/eco,flow/metal_eco.tcl,DATABASE=$(abspath $(METAL_ECO_START)) \
	    CHANGES=$(abspath $(METAL_ECO_CHANGES)) THREADS=$(THREADS) $(ROUTE_SETTINGS))
	@head -1 $(METAL_ECO)/eco/changes.rpt
	$(call extract,$(METAL_ECO)/eco/eco.def,$(METAL_ECO)/eco/eco.spef)
	@for entry in $(foreach corner,$(VIEW_CORNERS),$(corner):$(SPEF_SCALE_$(corner))); do \
	  corner=$${entry%%:*}; \
	  $(PYTHON) scripts/scale_spef.py $(METAL_ECO)/eco/eco.spef $${entry#*:} $(METAL_ECO)/eco/eco_$$corner.spef || exit 1; \
	  $(call layout,$(METAL_ECO)/eco,flow/final_timing.tcl,CORNER=$$corner DATABASE=$(abspath $(METAL_ECO))/eco/eco.odb \
	    SPEF=$(abspath $(METAL_ECO))/eco/eco_$$corner.spef) || exit 1; \
	  head -3 $(METAL_ECO)/eco/timing_$$corner.rpt; \
	done
	$(PYTHON) flow/gds.py $(METAL_ECO)/eco/eco.def $(METAL_ECO)/final/csl.gds > $(METAL_ECO)/final/gds.log 2>&1 \
	    || { tail -20 $(METAL_ECO)/final/gds.log; exit 1; }
	$(call layout,$(METAL_ECO)/netlist,flow/write_netlist.tcl,DATABASE=$(abspath $(METAL_ECO))/eco/eco.odb NETLIST_NAME=csl.v)
	@for corner in slow fast; do for entry in released:$(abspath $(METAL_ECO_START)):$(abspath $(FINAL))/eco_$$corner.spef \
	    changed:$(abspath $(METAL_ECO))/eco/eco.odb:$(abspath $(METAL_ECO))/eco/eco_$$corner.spef; do \
	  label=$${entry%%:*}; rest=$${entry#*:}; \
	  $(call layout,$(METAL_ECO)/paths,flow/metal_eco_paths.tcl,CORNER=$$corner LABEL=$$label DATABASE=$${rest%%:*} \
	    SPEF=$${rest#*:} NETS=$(abspath $(METAL_ECO))/eco/changes.rpt) || exit 1; \
	done; done
	@cd $(METAL_ECO)/paths && for corner in slow fast; do \
	  echo "== $$corner, released"; cat paths_released_$$corner.rpt; echo "== $$corner, changed"; cat paths_changed_$$corner.rpt; done

# Which GDS layers a metal-only change touched, against the released GDS: only Metal1 to Metal5
# and Via1 to Via4 may differ; the check must fail on the changed GDS with a shape added on Activ
METAL_ECO_LAYERS := 8/0,19/0,10/0,29/0,30/0,49/0,50/0,66/0,67/0
.PHONY: metal-eco-layers metal-eco-layers-case
metal-eco-layers:
	$(PYTHON) scripts/gds_layer_diff.py $(FLOW)/final/csl.gds $(METAL_ECO)/final/csl.gds $(METAL_ECO)/layers.rpt \
	    --allowed $(METAL_ECO_LAYERS)
	@cat $(METAL_ECO)/layers.rpt
metal-eco-layers-case:
	$(PYTHON) tests/cases/gds_activ_added.py $(FLOW)/final/csl.gds $(METAL_ECO)/final/csl.gds $(METAL_ECO)/cases \
	    --allowed $(METAL_ECO_LAYERS)

# The stage must refuse a change list that would resize a cell, before it reads the database
metal-eco-case:
	@mkdir -p $(METAL_ECO)/cases
	@if ( $(call layout,$(METAL_ECO)/cases,flow/metal_eco.tcl,CHANGES=$(abspath tests/cases/metal_eco_resize.changes) CHECK_ONLY=1) ) \
	    > /dev/null 2>&1; then echo "case metal_eco_resize: the stage took the list"; exit 1; fi
	@grep -q "metal eco: refused, line .* would resize a cell" $(METAL_ECO)/cases/metal_eco.log \
	    || { echo "case metal_eco_resize: no refusal message"; exit 1; }
	@echo "case metal_eco_resize: caught, $$(grep -o 'metal eco: refused.*' $(METAL_ECO)/cases/metal_eco.log | head -1 | cut -c1-160)"

# The stage's antenna check must report a changed net whose wire is replaced by a long stub from
# its gate, on the trial change's layout
.PHONY: metal-eco-antenna-case
metal-eco-antenna-case:
	$(call layout,$(METAL_ECO)/cases/antenna_stub,tests/cases/antenna_stub.tcl,DATABASE=$(abspath $(METAL_ECO))/eco/eco.odb NET=eco_hold_d)
	@echo "case antenna_stub: caught, $$(grep -h '^antenna case' $(METAL_ECO)/cases/antenna_stub/antenna_stub.log), \
	    $$(grep -m1 'VIOLATED' $(METAL_ECO)/cases/antenna_stub/antenna.rpt | tr -s ' ')"

# Routed block against CI's bars (router violations, slack on the extracted routes)
route-check: $(FLOW)/route/route.def
	tclsh scripts/check_route.tcl $(FLOW)/route/route.rpt $(FLOW)/route/timing.rpt signoff/pending

# The check must fail on a report with router violations
route-check-case: $(FLOW)/route/route.def
	! tclsh scripts/check_route.tcl tests/cases/route_violations.rpt $(FLOW)/route/timing.rpt signoff/pending

# Routing margin: gcell edges at 90% of their capacity or more on the global routes that detailed
# routing starts from, by layer, read from the route stage's database
CONGESTION_MARGIN ?= $(FLOW)/congestion_margin
CONGESTION_DATABASE ?= $(FLOW)/route/global_kept.odb
.PHONY: congestion-margin congestion-margin-case
congestion-margin: $(CONGESTION_DATABASE)
	$(call layout,$(CONGESTION_MARGIN),scripts/congestion_margin.tcl,DATABASE=$(abspath $(CONGESTION_DATABASE)))
	@cat $(CONGESTION_MARGIN)/congestion_margin.rpt

# The report must stop on guides that the gcell grid does not count (a copy of the database with
# Metal3 guides over one edge added to 60 nets) and on the clock tree stage's database, which has
# no global routes
STALE_GUIDES_CASE ?= $(CONGESTION_MARGIN)/cases/stale_guides
UNROUTED_CASE ?= $(CONGESTION_MARGIN)/cases/unrouted
congestion-margin-case: $(CONGESTION_DATABASE)
	$(call layout,$(STALE_GUIDES_CASE),tests/cases/congestion_stale_guides.tcl,DATABASE=$(abspath $(CONGESTION_DATABASE)))
	@if ( $(call layout,$(STALE_GUIDES_CASE),scripts/congestion_margin.tcl,DATABASE=$(abspath $(STALE_GUIDES_CASE))/stale_guides.odb) ) > /dev/null; then \
	  echo "case stale_guides: the report passed"; exit 1; fi
	@grep -q -F -- "congestion margin: $$(cat $(STALE_GUIDES_CASE)/stale_guides.planted) has" $(STALE_GUIDES_CASE)/congestion_margin.log \
	  || { echo "case stale_guides: the report did not name the gcell"; exit 1; }
	@echo "case stale_guides: caught, $$(grep -o 'congestion margin: .*' $(STALE_GUIDES_CASE)/congestion_margin.log | head -1)"
	rm -f $(STALE_GUIDES_CASE)/stale_guides.odb
	@if ( $(call layout,$(UNROUTED_CASE),scripts/congestion_margin.tcl,DATABASE=$(abspath $(FLOW)/cts/cts.odb)) ) > /dev/null; then \
	  echo "case unrouted: the report passed"; exit 1; fi
	@grep -q "congestion margin: the block has no gcell grid" $(UNROUTED_CASE)/congestion_margin.log \
	  || { echo "case unrouted: the report did not stop for want of a gcell grid"; exit 1; }
	@echo "case unrouted: caught, $$(grep -o 'congestion margin: .*' $(UNROUTED_CASE)/congestion_margin.log | head -1)"

# Hand-off report on the routed block: clock trunk layers, padding, reserved tracks, top metal
.PHONY: handoff-report clock-report handoff-cases
HANDOFF ?= $(FLOW)/handoff
HANDOFF_DATABASE ?= $(FINAL)/eco.odb
RESERVED_TRACKS ?= $(FLOW)/floorplan/reserved_tracks.txt
handoff-report: $(FINAL)/eco.def
	$(call layout,$(HANDOFF),flow/handoff_report.tcl,DATABASE=$(abspath $(HANDOFF_DATABASE)) RESERVED_TRACKS=$(abspath $(RESERVED_TRACKS)))
	@cat $(HANDOFF)/handoff.rpt

# Core clock insertion delay and skew, the slew at every clock tree pin against the constraints'
# clock-path limit, and the core reset tree's depth and arrival against its bounds, on the final
# layout, each corner and mode in a session of its own
CLOCK_REPORT ?= $(HANDOFF)
CLOCK_DATABASE ?= $(HANDOFF_DATABASE)
# Each corner is read with its own SPEF: max RC at slow, min RC at fast (see the views below)
CLOCK_SPEF_DIR ?= $(VIEWS)
CLOCK_MAX_INSERTION ?= 3.0
CLOCK_MAX_SKEW ?= 0.6
CLOCK_EXTRA_SDC ?=
CLOCK_CORNERS ?= slow typ fast
CLOCK_MODES ?= func shift
clock-report: $(FINAL)/eco.def $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF_DIR)/csl_$(corner).spef)
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  $(call layout,$(CLOCK_REPORT),flow/clock_report.tcl,CORNER=$$corner MODE=$$mode SDC=$(abspath constraints)/$$mode.sdc \
	    DATABASE=$(abspath $(CLOCK_DATABASE)) SPEF=$(abspath $(CLOCK_SPEF_DIR))/csl_$$corner.spef \
	    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    RESET_TREE_MAX_DEPTH=$(RESET_TREE_MAX_DEPTH) RESET_TREE_MAX_ARRIVAL=$(RESET_TREE_MAX_ARRIVAL) \
	    EXTRA_SDC="$(abspath $(CLOCK_EXTRA_SDC))") || status=1; \
	  head -6 $(CLOCK_REPORT)/clock_$${corner}_$$mode.rpt; \
	done; done; exit $$status

# The reset tree's bounds must fail on a copy whose deepest load sits behind a chain one cell longer
# than the depth bound, and on an arrival bound under what any tree over the die can give
.PHONY: reset-tree-cases
RESET_TREE_DEEPER ?= $(HANDOFF)/cases/reset_tree_deeper
RESET_TREE_ARRIVAL ?= $(HANDOFF)/cases/reset_tree_arrival
reset-tree-cases: $(FINAL)/eco.def $(CLOCK_SPEF_DIR)/csl_slow.spef
	@$(call layout,$(RESET_TREE_DEEPER),tests/cases/reset_tree_deeper.tcl,DATABASE=$(abspath $(CLOCK_DATABASE)) \
	    RESET_TREE_MAX_DEPTH=$(RESET_TREE_MAX_DEPTH))
	@cp $(CLOCK_SPEF_DIR)/csl_slow.spef $(RESET_TREE_DEEPER)/csl_slow.spef
	@if $(MAKE) --no-print-directory -o $(FINAL)/eco.def clock-report CLOCK_CORNERS=slow CLOCK_MODES=func \
	    CLOCK_REPORT=$(RESET_TREE_DEEPER) CLOCK_DATABASE=$(RESET_TREE_DEEPER)/reset_tree_deeper.odb \
	    CLOCK_SPEF_DIR=$(RESET_TREE_DEEPER) > /dev/null 2>&1; then \
	  echo "case reset_tree_deeper: the clock report passed"; exit 1; fi; \
	grep "^FAIL  reset tree depth" $(RESET_TREE_DEEPER)/clock_slow_func.rpt \
	  | grep -q -F -- "$$(cat $(RESET_TREE_DEEPER)/reset_tree_deeper.planted)" \
	  || { echo "case reset_tree_deeper: the report did not catch it"; exit 1; }; \
	echo "case reset_tree_deeper: caught, $$(grep '^FAIL  reset tree depth' $(RESET_TREE_DEEPER)/clock_slow_func.rpt | cut -c1-160)"
	@rm -f $(RESET_TREE_DEEPER)/reset_tree_deeper.odb $(RESET_TREE_DEEPER)/csl_slow.spef
	@if $(MAKE) --no-print-directory -o $(FINAL)/eco.def clock-report CLOCK_CORNERS=slow CLOCK_MODES=func \
	    CLOCK_REPORT=$(RESET_TREE_ARRIVAL) RESET_TREE_MAX_ARRIVAL=0.5 > /dev/null 2>&1; then \
	  echo "case reset_tree_arrival: the clock report passed"; exit 1; fi; \
	grep -q "^FAIL  reset tree arrival" $(RESET_TREE_ARRIVAL)/clock_slow_func.rpt \
	  || { echo "case reset_tree_arrival: the report did not catch it"; exit 1; }; \
	echo "case reset_tree_arrival: caught, $$(grep '^FAIL  reset tree arrival' $(RESET_TREE_ARRIVAL)/clock_slow_func.rpt | cut -c1-160)"

# Each hand-off and clock check must fail on its broken input
HANDOFF_FAULTS := trunk_wire:clock_trunk trunk_stub:clock_trunk padding:padding reserved_track:reserved top_metal:no_TopMetal2
handoff-cases: $(FINAL)/eco.def
	@for entry in $(HANDOFF_FAULTS); do \
	  fault=$${entry%%:*}; item=$$(echo $${entry#*:} | tr _ ' '); case_out=$(HANDOFF)/cases/$$fault; \
	  $(call layout,$$case_out,tests/cases/handoff_faults.tcl,DATABASE=$(abspath $(HANDOFF_DATABASE)) FAULT=$$fault) || exit 1; \
	  if ( $(call layout,$$case_out,flow/handoff_report.tcl,DATABASE=$(abspath $(HANDOFF))/cases/$$fault/$$fault.odb \
	      RESERVED_TRACKS=$(abspath $(RESERVED_TRACKS))) ) > /dev/null; then \
	    echo "case $$fault: the hand-off report passed"; exit 1; fi; \
	  grep -q "^FAIL  $$item" $$case_out/handoff.rpt && grep -q -F -- "$$(cat $$case_out/$$fault.planted)" $$case_out/handoff_details.rpt \
	    || { echo "case $$fault: the report did not catch it"; exit 1; }; \
	  echo "case $$fault: caught, $$(grep "^FAIL  $$item" $$case_out/handoff.rpt | cut -c1-160)"; \
	  rm -f $$case_out/$$fault.odb; \
	done
	@for entry in clock_skew:skew:CLOCK_MAX_SKEW=0.2 clock_insertion:insertion:CLOCK_MAX_INSERTION=2.0 \
	    clock_slew:clock-path:CLOCK_EXTRA_SDC=tests/cases/clock_slew_limit.sdc; do \
	  name=$${entry%%:*}; rest=$${entry#*:}; item=$${rest%%:*}; setting=$${rest#*:}; \
	  if $(MAKE) --no-print-directory -o $(FINAL)/eco.def clock-report CLOCK_CORNERS=slow CLOCK_MODES=func \
	      CLOCK_REPORT=$(HANDOFF)/cases/$$name $$setting > /dev/null 2>&1; then \
	    echo "case $$name: the clock report passed"; exit 1; fi; \
	  grep -q "^FAIL  $$item" $(HANDOFF)/cases/$$name/clock_slow_func.rpt || { echo "case $$name: the report did not catch it"; exit 1; }; \
	  echo "case $$name: caught, $$(grep "^FAIL  $$item" $(HANDOFF)/cases/$$name/clock_slow_func.rpt | cut -c1-160)"; \
	done

# Worst paths by group on the final layout: setup at the slow corner with max RC, hold at the
# fast corner with min RC, each corner in a session of its own
.PHONY: path-groups path-groups-case
PATH_GROUPS ?= $(FLOW)/path_groups
PATH_GROUPS_DATABASE ?= $(FINAL)/eco.odb
path-groups: $(FINAL)/eco.def $(VIEWS)/csl_slow.spef $(VIEWS)/csl_fast.spef
	@for corner in slow fast; do \
	  $(call layout,$(PATH_GROUPS),flow/path_groups.tcl,CORNER=$$corner DATABASE=$(abspath $(PATH_GROUPS_DATABASE)) \
	    SPEF=$(abspath $(VIEWS))/csl_$$corner.spef) || exit 1; \
	  sed -n '1p;/^Worst path of each timing path group/,/^$$/p' $(PATH_GROUPS)/path_groups_$$corner.rpt; \
	done

# The table must fail when the SRAM inputs are left untimed, since that group must hold paths
path-groups-case: $(FINAL)/eco.def $(VIEWS)/csl_slow.spef
	@case_out=$(PATH_GROUPS)/cases/sram_untimed; \
	if ( $(call layout,$$case_out,flow/path_groups.tcl,CORNER=slow DATABASE=$(abspath $(PATH_GROUPS_DATABASE)) \
	    SPEF=$(abspath $(VIEWS))/csl_slow.spef EXTRA_SDC=$(abspath tests/cases/path_groups_sram_untimed.sdc)) ) > /dev/null; then \
	  echo "case sram_untimed: the path-group table passed"; exit 1; fi; \
	grep -A1 '^into the SRAMs' $$case_out/path_groups_slow.rpt | grep -q MISSING \
	  || { echo "case sram_untimed: the table did not report the group missing"; exit 1; }; \
	echo "case sram_untimed: caught, $$(grep -h 'path groups: no path' $$case_out/path_groups.log | cut -c1-160)"

# Supply current density against the PDK's limits, on the currents and layout of the sign-off run
.PHONY: current-density current-density-case
CURRENT_DENSITY ?= $(FLOW)/current_density
current-density:
	$(PYTHON) scripts/current_density.py $(SIGNOFF_OUT)/ir $(SIGNOFF_OUT)/layout/final.def $(CURRENT_DENSITY)/current_density.rpt

# The check must fail on the same currents scaled until the worst piece is 1.5 times its limit
current-density-case:
	$(PYTHON) tests/cases/current_density_scaled.py $(SIGNOFF_OUT)/ir $(SIGNOFF_OUT)/layout/final.def $(CURRENT_DENSITY)/cases/scaled

# Pin table of the committed abstract for the integration notes (doc/pins.rst, committed)
.PHONY: pin-table
pin-table: doc/pins.rst
doc/pins.rst: views/csl.lef scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl views/csl.lef $@

# Hand-off views of the routed block, in $(VIEWS): LEF abstract with the reserved tracks open,
# a timing model and a SPEF for each corner, the constraints of each mode, netlist and GDS.
# Each timing model comes from a session with one corner loaded. Corner SPEF files scale the
# nominal extraction's capacitance as the sign-off corners do (max 1.12, min 0.88).
.PHONY: views
VIEW_CORNERS := slow typ fast
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1.0
SPEF_SCALE_fast := 0.88
VIEW_FILES := $(VIEWS)/csl.lef $(VIEWS)/csl.v $(VIEWS)/csl.gds $(VIEWS)/csl_func.sdc $(VIEWS)/csl_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/csl_$(corner).lib $(VIEWS)/csl_$(corner).spef)
views: $(VIEW_FILES)
	@cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS && ls -l $(notdir $(VIEW_FILES))

$(VIEWS)/csl.lef: $(FINAL)/eco.def flow/abstract.tcl
	$(call layout,$(VIEWS)/abstract,flow/abstract.tcl,DATABASE=$(abspath $(FINAL)/eco.odb) RESERVED_TRACKS=$(abspath $(RESERVED_TRACKS)))
	sed '/generated-by: /d' $(VIEWS)/abstract/csl.lef > $@
	@grep -h '^abstract:' $(VIEWS)/abstract/abstract.log

$(VIEWS)/csl.v: $(FINAL)/eco.def flow/write_netlist.tcl
	$(call layout,$(VIEWS)/netlist,flow/write_netlist.tcl,DATABASE=$(abspath $(FINAL)/eco.odb) NETLIST_NAME=csl.v)
	cp $(VIEWS)/netlist/csl.v $@

VIEWS_GDS ?= $(FLOW)/final/csl.gds
$(VIEWS)/csl.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS) && cp $< $@

$(VIEWS)/csl_%.spef: $(FINAL)/eco.def
	mkdir -p $(VIEWS)
	cp $(FINAL)/eco_$*.spef $@

$(VIEWS)/csl_%.lib: $(VIEWS)/csl_%.spef flow/views.tcl $(SDC_FILES)
	$(call layout,$(VIEWS)/liberty_$*,flow/views.tcl,VIEW=liberty CORNER=$* DATABASE=$(abspath $(FINAL)/eco.odb) \
	    SPEF=$(abspath $<))
	{ echo '/* Timing model of csl at the $* corner, functional mode: generated by flow/views.tcl (make views) */'; \
	  sed '/generated-by: /d' $(VIEWS)/liberty_$*/csl_$*.lib; } > $@

$(VIEWS)/csl_%.sdc: $(FINAL)/eco.def $(VIEWS)/csl_slow.spef flow/views.tcl $(SDC_FILES)
	$(call layout,$(VIEWS)/sdc_$*,flow/views.tcl,VIEW=sdc CORNER=slow DATABASE=$(abspath $(FINAL)/eco.odb) \
	    SDC=$(abspath constraints/$*.sdc) SPEF=$(abspath $(VIEWS)/csl_slow.spef))
	{ echo '# Constraints of csl in the $* mode on the routed block: generated by flow/views.tcl (make views)'; \
	  sed '/generated-by: /d' $(VIEWS)/sdc_$*/csl_$*.sdc; } > $@

# The abstract's pins on its own outline, held to the names, directions, layers, edges and order
# along each edge of the reference abstract's pins, which the chip's floorplan keeps
.PHONY: lef-pins lef-pins-case
lef-pins: $(VIEWS)/csl.lef
	$(PYTHON) scripts/lef_pins.py $(PIN_REFERENCE_LEF) $(VIEWS)/csl.lef $(VIEWS)/lef_pins.rpt
lef-pins-case:
	$(PYTHON) tests/cases/lef_pin_faults.py $(PIN_REFERENCE_LEF) $(FLOW)/cases/lef_pins

# Whole sign-off: rebuild to GDS and the hand-off views (which the sign-off holds to the committed
# ones), the sign-off command on every check with the release bars (its figures held to
# runs/signoff.csv, which a run with --record writes), then the project's own scripts and their
# broken cases. Fails where any of them fails; only SIGNOFF PASS passes.
.PHONY: signoff
SIGNOFF_OUT ?= build/signoff/csl
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) all route eco gds views
	@mkdir -p $(dir $(SIGNOFF_OUT)); status=0; \
	signoff run signoff/csl.toml --release --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_OUT).log; grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT).log || status=1; \
	for target in route-check handoff-report clock-report equiv scan-shift xprop handoff-cases \
	    path-groups path-groups-case current-density current-density-case spare-reach spare-reach-case \
	    lef-pins lef-pins-case gate-proof gate-proof-case gate-assertion-case check-cases channel-budget \
	    channel-budget-case reset-tree-cases congestion-margin congestion-margin-case bench-two-engines; do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; exit $$status

# Timing of the release 1.0 layout (run r07) on the library revision it was closed on and on the
# kit's revision 0.1.4, side by side: setup at the slow corner with max RC and hold at the fast
# corner with min RC, in both modes, each in a session of its own (flow/library_impact.tcl); and
# which cells' tables changed between the two revisions at each corner (scripts/liberty_diff.py)
.PHONY: library-impact
IMPACT ?= build/impact
IMPACT_FLOW ?= build/flow_r07
IMPACT_WINDOW ?= 0.5
library-impact:
	@for entry in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do for mode in func shift; do \
	  corner=$${entry%%:*}; \
	  $(call layout,$(IMPACT),flow/library_impact.tcl,CORNER=$$corner SDC=$(abspath constraints)/$$mode.sdc \
	    DATABASE=$(abspath $(IMPACT_FLOW))/eco/eco.odb SPEF=$(abspath $(IMPACT_FLOW))/eco/eco_$$corner.spef \
	    OLD_CELL_LIBRARY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$${entry#*:}.lib \
	    ENDPOINT_WINDOW=$(IMPACT_WINDOW)) || exit 1; \
	  sed -n '1,7p' $(IMPACT)/impact_$${corner}_$$mode.rpt; \
	done; done
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  $(PYTHON) scripts/liberty_diff.py $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib \
	    $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib $(IMPACT)/liberty_$${corner%%_*}.rpt \
	    --def $(IMPACT_FLOW)/eco/eco.def || exit 1; \
	  sed -n '3,7p' $(IMPACT)/liberty_$${corner%%_*}.rpt; \
	done

# The comparison must stop on a library cut off halfway, not report on the half it read
.PHONY: liberty-diff-case
liberty-diff-case:
	@mkdir -p $(IMPACT)/cases
	@lib=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	head -c $$(( $$(wc -c < $$lib) / 2 )) $$lib > $(IMPACT)/cases/truncated.lib; \
	if $(PYTHON) scripts/liberty_diff.py $$lib $(IMPACT)/cases/truncated.lib $(IMPACT)/cases/truncated.rpt \
	    > $(IMPACT)/cases/truncated.log 2>&1; then \
	  echo "case truncated: the comparison passed"; exit 1; fi; \
	echo "case truncated: caught, $$(tail -1 $(IMPACT)/cases/truncated.log | cut -c1-160)"

# Clock arrivals at every register and SRAM clock pin of both clocks, slow corner with max RC and
# fast with min RC, for the integration notes' insertion table (flow/clock_arrivals.tcl)
.PHONY: clock-arrivals
clock-arrivals: $(FINAL)/eco.def $(VIEWS)/csl_slow.spef $(VIEWS)/csl_fast.spef
	@for corner in slow fast; do \
	  $(call layout,$(HANDOFF),flow/clock_arrivals.tcl,CORNER=$$corner DATABASE=$(abspath $(FINAL)/eco.odb) \
	    SPEF=$(abspath $(VIEWS))/csl_$$corner.spef) || exit 1; \
	  cat $(HANDOFF)/clock_arrivals_$$corner.rpt; \
	done

# Power of a sign-off run by unit and kind (scripts/power_breakdown.py): the run's own instance
# power, register clock pins and the clock tree from a session of our own on the run's inputs,
# and the SRAM accesses counted on the workload (tools/power.mk)
.PHONY: power-breakdown power-breakdown-case
POWER_RUN ?= build/signoff/s12
POWER_THREADS ?= 4
power-breakdown: $(SRAM_ACCESSES)
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --accesses $(SRAM_ACCESSES) --out $(POWER)/$(notdir $(POWER_RUN)) \
	    --threads $(POWER_THREADS)

# The breakdown must stop on a copy of the run with a damaged input, before it reads the layout
power-breakdown-case: $(SRAM_ACCESSES)
	$(PYTHON) tests/cases/power_inputs_broken.py $(POWER_RUN) $(SRAM_ACCESSES) $(POWER)/cases
