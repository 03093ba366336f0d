# SRAM accesses on the bench's workload, counted by poppy on the RTL with a counter bound into every SRAM wrapper
# The root Makefile includes this file after flow.mk, whose simulate it uses.

POWER ?= build/power
SRAM_ACCESSES ?= $(POWER)/sram_accesses.tsv
POWER_BENCH = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["$(1)"])')
POWER_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
POWER_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
POWER_SIM_THREADS ?= 4
SRAM_ACCESS_COLUMNS := macro cycles reads writes idle_write_high idle_write_low unknown first_edge_ns last_edge_ns end_ns

.PHONY: sram-accesses
sram-accesses: $(SRAM_ACCESSES)

# The counter prints one line per wrapper at the end of the run; its instance path
# (csl_tb.dut.u_map_link.u_bank0.u_access_count) becomes the layout's macro name.
$(SRAM_ACCESSES): $(DESIGN) $(RTL_FILES) $(POWER_BENCH_FILES) tests/sram_access_count.sv tools/power.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(CELL_MODELS) $(abspath $(RTL_FILES) $(POWER_BENCH_FILES) tests/sram_access_count.sv) \
	    +test=workload +period_ns=$(POWER_PERIOD) --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
	    > $(dir $@)sram_accesses.f
	$(call simulate,$(dir $@)sram_accesses.f,$(call POWER_BENCH,top),$(dir $@)sram_accesses.log,BENCH PASS)
	@{ echo "$(SRAM_ACCESS_COLUMNS)" | tr ' ' '\t'; \
	  awk '$$1 == "SRAM_ACCESSES" { name = $$2; sub(/^.*\.dut\./, "", name); sub(/\.u_access_count$$/, ".u_macro", name); \
	    $$1 = ""; $$2 = name; sub(/^ /, ""); gsub(/ /, "\t"); print }' $(dir $@)sram_accesses.log; } > $@.new
	@test $$(wc -l < $@.new) -gt 1 || { echo "no SRAM_ACCESSES lines in $(dir $@)sram_accesses.log"; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
