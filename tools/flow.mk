# Tool commands of the flow: gatesyn for synthesis, laypnr for floorplan and placement, poppy for simulation
# The root Makefile includes this file and names no tool itself.

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# $(call synthesize,OUTPUT_FOLDER)
synthesize = mkdir -p $(1) && \
	env THREADS=$(THREADS) ENGINES=$(ENGINES) SYNTH_OUT=$(abspath $(1)) SYNTH_TOP=$(TOP) \
	    SYNTH_SOURCES="$(abspath $(RTL_FILES))" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(abspath $(SDC)) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	grep -h "FLOW-040" $(1)/synth.log

# $(call layout,OUTPUT_FOLDER,SCRIPT,VARIABLES)
layout = mkdir -p $(1) && \
	env STAGE_OUT=$(abspath $(1)) RULES=$(abspath $(FLOW)/rules/rules.tcl) LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) SDC=$(abspath $(SDC)) $(FLOW_SETTINGS) $(3) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(1)/$(notdir $(basename $(2))).log $(2) \
	    > /dev/null 2>&1 || { tail -30 $(1)/$(notdir $(basename $(2))).log; exit 1; }

# $(call simulate,FILE_LIST,TOP,LOG,PASS_LINE): poppy in four states, without cell delays
SIM_TOOL ?= poppy
SIM_TIMEOUT ?= 1200
simulate = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 > $(3) 2>&1 \
	&& grep -q '^$(4)' $(3) || { tail -20 $(3); echo "no '$(4)' line in $(3)"; exit 1; }; grep '^$(4)' $(3)

# $(call simulate_bench,FILE_LIST,TOP,LOG,PLUSARGS): poppy in four states, without cell delays. A run
# passes when poppy reports no error and the log's last line is BENCH PASS.
simulate_bench = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 --threads 1 \
	    --build-threads $(THREADS) $(4) > $(3) 2>&1 \
	&& test "$$(tail -n 1 $(3))" = "BENCH PASS" || { tail -20 $(3); echo "last line of $(3) is not BENCH PASS"; exit 1; }; \
	tail -n 1 $(3)

# Version lines for the README
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
