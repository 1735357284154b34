include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = weta_tgx
export DESIGN_NICKNAME = weta_tgx
export TGX_BLOCK_DIR = $(TGX_FLOW)/weta_tgx
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# The partition is a black box in synthesis, and its abstract joins from the
# floorplan on.
export SDC_FILE = $(TGX_ROOT)/constraints/weta_tgx.func.sdc
export TGX_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = tgx_port
export SYNTH_CANONICALIZE_TCL = $(TGX_BLOCK_DIR)/synth.tcl
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
ifneq ($(TGX_PORT_VIEWS),)
export ADDITIONAL_LEFS += $(TGX_PORT_VIEWS)/tgx_port.lef
export ADDITIONAL_LIBS += $(TGX_PORT_VIEWS)/tgx_port_$(subst WC,SS,$(subst BC,FF,$(subst TC,TT,$(CORNER)))).lib
endif

# FLOORPLAN
# Eight partitions and seven channels fill the width between two margins that
# hold the drive port buffers west of port 0 and east of port 7.
export TOP_MARGIN = 5.184
export TOP_HEIGHT = 220.320
export TOP_WIDTH = $(shell awk "BEGIN { print 2 * $(TOP_MARGIN) + 8 * $(PORT_WIDTH) + 7 * $(PORT_CHANNEL) }")
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.080 1.080 $(shell awk "BEGIN { print $(TOP_WIDTH) - 1.080, $(TOP_HEIGHT) - 0.540 }")
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = $(TGX_BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TGX_BLOCK_DIR)/scan.tcl

# POWER
export PDN_TCL = $(TGX_BLOCK_DIR)/pdn.tcl

# PLACEMENT
# The top's congestion comes from the buses that meet at the centre, not
# from cell density, so routability-driven inflation only loops here. A low
# target density spreads the centre's logic instead: global routing of the
# placed top overflowed 5,121 times at 0.55 and 652 times at 0.35.
export PLACE_DENSITY = 0.30
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TGX_BLOCK_DIR)/place.tcl

# CLOCK TREE
# The partitions' views and the SRAM join both corners of the repair.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TGX_PORT_VIEWS)/tgx_port_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TGX_PORT_VIEWS)/tgx_port_FF.lib
export PRE_CTS_TCL = $(TGX_BLOCK_DIR)/tree_nets.tcl
export POST_CTS_TCL = $(TGX_BLOCK_DIR)/clock.tcl

# ROUTING
# The centre column between the context and log stores keeps some overflow
# that more global iterations do not remove, so the detailed router takes it.
export PRE_GLOBAL_ROUTE_TCL = $(TGX_BLOCK_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 12 -congestion_report_iter_step 4 -allow_congestion -verbose
# The top's own global route stage repairs setup on global-route
# parasitics. Slew repair there went through about 860 nets a minute (51,000
# nets) and is left out. A repair ECO on the routed database inserted
# 13,700 buffers into the routed top and its reroute did not finish, so
# there is none.
export PRE_DETAIL_ROUTE_TCL = $(TGX_BLOCK_DIR)/detail_route.tcl

# FINISHING
export ADDITIONAL_GDS = $(TGX_PORT_GDS)
export PRE_FINAL_REPORT_TCL = $(TGX_BLOCK_DIR)/final_report.tcl
