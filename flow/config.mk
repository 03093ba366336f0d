# Flow settings by stage, read by the Makefile and handed to the stages

# Floorplan
# Starting utilization with padding counted, and the outline's width over height
CORE_UTILIZATION ?= 0.66
CORE_ASPECT ?= 1.5
# Start density of the zones and channels; the clock tree and repair add 15 to 20% on this kit
ZONE_DENSITY ?= 0.60
MACRO_COLUMN_GAP ?= 40
MACRO_EDGE_CLEARANCE ?= 20

# Placement
PLACE_DENSITY ?= 0.60

FLOW_SETTINGS := CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) ZONE_DENSITY=$(ZONE_DENSITY) \
	MACRO_COLUMN_GAP=$(MACRO_COLUMN_GAP) MACRO_EDGE_CLEARANCE=$(MACRO_EDGE_CLEARANCE) PLACE_DENSITY=$(PLACE_DENSITY)
