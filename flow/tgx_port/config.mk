include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tgx_port
export DESIGN_NICKNAME = tgx_port
export TGX_BLOCK_DIR = $(TGX_FLOW)/tgx_port

# SYNTHESIS
export SDC_FILE = $(TGX_ROOT)/constraints/tgx_port.func.sdc
export TGX_SDC = $(SDC_FILE)

# FLOORPLAN
export DIE_AREA = 0 0 $(PORT_WIDTH) $(PORT_HEIGHT)
export CORE_AREA = 0.540 1.080 $(shell awk "BEGIN { print $(PORT_WIDTH) - 0.540, $(PORT_HEIGHT) - 1.080 }")
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M3
export FOOTPRINT_TCL = $(TGX_BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TGX_BLOCK_DIR)/scan.tcl

# POWER
export PDN_TCL = $(TGX_BLOCK_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.64
# Repair of slew aims 20% under the limit, because routed wires are longer
# than placement's estimate and a wide net can pass at placement and fail at
# the fast corner once routed.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TGX_BLOCK_DIR)/place.tcl

# CLOCK TREE
export POST_CTS_TCL = $(TGX_BLOCK_DIR)/clock.tcl
