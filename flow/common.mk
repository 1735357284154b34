TGX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TGX_ROOT
export TGX_FLOW = $(TGX_ROOT)/flow
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(TGX_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ASAP7_USE_VT ?= LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
# The partition's width is a multiple of 0.432 um (site and M5 pitch) and its
# height a multiple of 2.16 um (row and M4 pitch), so that every copy lands on
# the top's rows and tracks.
export PORT_WIDTH = 74.304
export PORT_HEIGHT = 99.360
export PORT_CHANNEL = 10.368
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export REMOVE_ABC_BUFFERS = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold inside a partition reads a few picoseconds worse in flat timing than
# in the partition alone, and the first routed partition kept only 6 ps at
# FF with a margin of 8. A margin of 20 needed more hold buffers than repair
# may insert (RSZ-0060, 5,553 on the scan inputs alone), so repair aims 12 ps
# clear.
export HOLD_SLACK_MARGIN = 12
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
