# Equivalence of the flow's netlists with the RTL, by eqcheck
# The root Makefile includes this file after flow.mk.

EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4

# $(call equivalence,WORK_FOLDER,NETLIST,STAGES_FOLDER)
equivalence = env EQUIV_TOP=$(TOP) EQUIV_ENGINES=$(ENGINES) EQUIV_DEFINES="$(RTL_DEFINES)" \
	    EQUIV_SOURCES="$(abspath $(RTL_FILES))" EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(EQUIV_THREADS) \
	tools/equiv.sh $(1) $(2) $(3)
