# Flow settings by stage, read by the Makefile and handed to the stages

# Floorplan
# Starting utilization with padding counted, and the outline's width over height
CORE_UTILIZATION ?= 0.66
CORE_ASPECT ?= 1.5
# Die and pins as the chip holds them: release 1.3's abstract
OUTLINE_LEF ?= views/release_1.3/csl.lef
# Start density of the zones and channels; the clock tree and repair add 15 to 20% on this kit
ZONE_DENSITY ?= 0.60
MACRO_COLUMN_GAP ?= 80
CHANNEL_TURN_HEIGHT ?= 30
GAP_MOUTH ?= 20
MACRO_EDGE_CLEARANCE ?= 20

# Placement
PLACE_DENSITY ?= 0.60
# Routability-driven global placement (1) or timing-driven alone (0), and the ratio of routing
# demand to capacity that it aims at. With the kit's library 0.1.4 and timing-driven placement
# alone, the first global route had 31 gcell edges over the adjusted capacity (run r08), with the
# placer's own aim of 1.0 12 to 20 (r09, r10), and at 0.9 3 to 17 (r11, r12, r14), the placer's
# estimate of the busiest 1% then just under the target
PLACE_ROUTABILITY ?= 1
PLACE_ROUTABILITY_TARGET ?= 0.9
# Core reset tree: sinks per buffer (the cells' fanout limit), and the cell of each level from the
# leaves up, the last one also for the root. The reset registers are spread over the whole die, so
# a leaf cell drives about 0.4 pF.
RESET_TREE_FANOUT ?= 8
RESET_TREE_CELLS ?= sg13g2_buf_8,sg13g2_buf_16

# Spare cells: placement goes on from the cells' places with the spare clusters fixed in them (1),
# or the clusters are only legalized in (0)
SPARE_INCREMENTAL_PLACE ?= 1

FLOW_SETTINGS := CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) OUTLINE_LEF=$(abspath $(OUTLINE_LEF)) ZONE_DENSITY=$(ZONE_DENSITY) \
	MACRO_COLUMN_GAP=$(MACRO_COLUMN_GAP) CHANNEL_TURN_HEIGHT=$(CHANNEL_TURN_HEIGHT) GAP_MOUTH=$(GAP_MOUTH) MACRO_EDGE_CLEARANCE=$(MACRO_EDGE_CLEARANCE) PLACE_DENSITY=$(PLACE_DENSITY) \
	PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) PLACE_ROUTABILITY_TARGET=$(PLACE_ROUTABILITY_TARGET) \
	RESET_TREE_FANOUT=$(RESET_TREE_FANOUT) RESET_TREE_CELLS=$(RESET_TREE_CELLS) SPARE_INCREMENTAL_PLACE=$(SPARE_INCREMENTAL_PLACE)

# Clock tree
# The cell fanout limit of 8 holds on clock nets too
CTS_CLUSTER_SIZE ?= 8
# Skew bound for the builder. At 0.5 the routed tree read 0.391 ns of skew at the slow corner
# with max RC, and 0.610 ns from the earliest early to the latest late arrival, over the 0.6 ns
# limit; at 0.3 it reads 0.356 and 0.561 ns, with 0.24 ns less insertion delay (run r05)
# With the spare clusters (release 1.2) the routed tree at 0.3 read 0.625 to 0.652 ns early to late
# after the ECO stage (runs r21 to r25); at 0.25 it reads 0.563 ns with 0.1 ns less insertion (r26)
CTS_MAX_SKEW ?= 0.25
CTS_SETUP_MARGIN ?= 0.1
# Longest wire between two cells of the tree (um); 0 leaves it to the builder. Left to itself on
# 0.1.4 the builder drove three branch buffers from the root over 2.9 mm of trunk, whose far
# pin read 0.83 ns of slew at the slow corner against the 0.5 ns clock-path limit (runs r08 and
# r09); at 800 um no tree pin is over (runs r10 to r15)
CTS_BUFFER_DISTANCE ?= 800
# Hold margin of every repair, which the SRAM inputs need at the slow corner
HOLD_MARGIN ?= 0.1

# Buffers in front of each SRAM clock pin until it is within the tolerance (ns) of its capture flops
CTS_SRAM_BALANCE_CELL ?= sg13g2_buf_2
CTS_SRAM_BALANCE_STEPS ?= 6
CTS_SRAM_BALANCE_TOLERANCE ?= 0.05

CTS_SETTINGS := CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) \
	CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	CTS_SRAM_BALANCE_CELL=$(CTS_SRAM_BALANCE_CELL) CTS_SRAM_BALANCE_STEPS=$(CTS_SRAM_BALANCE_STEPS) \
	CTS_SRAM_BALANCE_TOLERANCE=$(CTS_SRAM_BALANCE_TOLERANCE)

# Routing
# Global capacity kept back on the lower layers for the detailed router's pin access. The kit's
# usual 0.65 and 0.5 on Metal2 and Metal3 are for a short detailed route; with them the global
# routes kept seven gcell edges over by one track at the column gap's mouths and bank 2's west
# corner (run r28), 0.6 and 0.45 still two (r30), and 0.4 one at the mouth of channel C3 (r31).
# Metal4 and Metal5 hold no cell pin, so they keep back less. The detailed route takes about a minute.
ROUTE_LAYER_ADJUSTMENT ?= Metal2 0.6 Metal3 0.4 Metal4 0.1 Metal5 0.1
ROUTE_SETUP_MARGIN ?= 0.05
# Detailed routing starts only with setup and hold slack above this (ns) on the global routes, which
# read 0.25 to 0.6 ns of setup worse than the extracted wires (run r04: +0.04 became +0.30)
ROUTE_MIN_SLACK ?= -0.5
# Slew and capacitance repair on the routes keeps this many percent below the limits
ROUTE_LIMIT_MARGIN ?= 15
# Antenna repair keeps this many percent below the allowed ratios
ANTENNA_MARGIN ?= 10

# Incremental routes with no change after the repairs, while they lower the overflow left (at most)
ROUTE_CLEANUP_PASSES ?= 6
# Gcell edges over the adjusted capacity that detailed routing may start from. The target is 0;
# five edges in SRAM pin strips are left (run r34, listed in signoff/pending as route_overflow).
ROUTE_MAX_OVERFLOW ?= 5

ROUTE_SETTINGS := ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)" ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
	HOLD_MARGIN=$(HOLD_MARGIN) ANTENNA_MARGIN=$(ANTENNA_MARGIN) ROUTE_MIN_SLACK=$(ROUTE_MIN_SLACK) \
	ROUTE_LIMIT_MARGIN=$(ROUTE_LIMIT_MARGIN) ROUTE_CLEANUP_PASSES=$(ROUTE_CLEANUP_PASSES) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)

# ECO on the routed block at the sign-off's corners
# Margins on the slew and capacitance limits (percent), and setup and hold (ns). The setup margin
# is above the +0.1 ns kept at the slow corner, which the repair at 0.05 left unguarded (run r08:
# +0.095 ns)
ECO_LIMIT_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 0.15
ECO_HOLD_MARGIN ?= 0.03
# Skew aimed at when the routed clock tree is evened out (ns), and the most rounds
ECO_CLOCK_MAX_SKEW ?= 0.2
ECO_CLOCK_ROUNDS ?= 4
# Clock pins that land more than this (ns) after the earliest one at the slow corner get their
# branch sped up (flow/eco.tcl). With the 5% early and late derates at about 2.1 ns of insertion,
# 0.35 kept the early-to-late skew near 0.55 ns of the 0.6 ns limit; with the spare clusters a
# flop of the drain in C2 and the slice 4 capture flops in C4 stayed late at 0.35, and the skew
# read 0.652 ns (run r21)
ECO_CLOCK_LATE_BOUND ?= 0.30
# Optional Tcl file of sizing and buffer commands, applied before the repairs
ECO_CHANGES ?=

ECO_SETTINGS := ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_MAX_SKEW=$(ECO_CLOCK_MAX_SKEW) ECO_CLOCK_ROUNDS=$(ECO_CLOCK_ROUNDS) \
	ECO_CLOCK_LATE_BOUND=$(ECO_CLOCK_LATE_BOUND) 	ECO_CHANGES=$(ECO_CHANGES)

# Spare cells (doc/plan.rst, "Spare cells"): the plan's bounds on the distance from any standard
# cell to the nearest spare of each kind, outside and inside the channels between the SRAM rows
# (um, Manhattan); and the cluster that the reach check's broken case takes out. The channel
# bound was 700 um with channels of 111 um; C2 and C3 are 141 um from release 2.0 on, and a cell
# at the middle of C3 came out 701 um from the spares at the channel's ends (run r34).
SPARE_REACH ?= 300
SPARE_REACH_CHANNEL ?= 750
SPARE_CASE_CLUSTER ?= c001
