# Proof of the clock-gated units against release 1.3's RTL, by eqcheck
# The root Makefile includes this file after equiv.mk.

# Units by module name, each synthesized as a top of its own
GATED_UNITS ?= map_link seg_fit cand_accum seg_in trk_out refit_drain
GATE_PROOF ?= build/gate_proof
GATE_PROOF_RTL ?= rtl
GATE_PROOF_REFERENCE ?= tests/cases/release_1_3_rtl
# Budget of each unit's proof; the longest (seg_fit) takes under 20 s
GATE_PROOF_WALL_S ?= 900

# At most four threads, whatever THREADS the flow runs with
GATE_PROOF_THREADS ?= $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# The parameters that the top gives each unit, as unit:NAME=VALUE
GATE_PROOF_PARAMETERS ?= trk_out:ENGINES=$(ENGINES) refit_drain:ENGINES=$(ENGINES)

GATE_PROOF_SOURCES = $(patsubst rtl/%,$(GATE_PROOF_RTL)/%,$(RTL_FILES))
GATE_PROOF_REFERENCE_SOURCES = $(foreach file,$(notdir $(RTL_FILES)),$(wildcard $(GATE_PROOF_REFERENCE)/$(file)))

.PHONY: gate-proof gate-proof-case
gate-proof:
	env GATE_PROOF_SOURCES="$(abspath $(GATE_PROOF_SOURCES))" \
	    GATE_PROOF_REFERENCE_SOURCES="$(abspath $(GATE_PROOF_REFERENCE_SOURCES))" \
	    GATE_PROOF_DEFINES="$(RTL_DEFINES)" GATE_PROOF_PARAMETERS="$(GATE_PROOF_PARAMETERS)" \
	    GATE_PROOF_WALL_S=$(GATE_PROOF_WALL_S) GATE_PROOF_THREADS=$(GATE_PROOF_THREADS) \
	tools/gate_proof.sh $(GATE_PROOF) $(GATED_UNITS)

# The proof must fail on the named unit, and on no other, when a clock gate of that unit (the
# first, unless one is named) loses an OR term of its enable, or has it inverted where it has none.
GATE_PROOF_CASE_UNIT ?= seg_in
GATE_PROOF_CASE_GATE ?=
gate-proof-case:
	$(PYTHON) tests/cases/gate_proof_wrong_enable.py $(GATE_PROOF_CASE_UNIT) $(GATE_PROOF_RTL) $(GATE_PROOF)/cases/wrong_enable \
	    --units "$(GATED_UNITS)" --gate "$(GATE_PROOF_CASE_GATE)"
