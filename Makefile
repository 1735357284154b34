FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Four threads for every stage, and twelve for the top's detailed routes, so
# that every run repeats exactly.
NUM_CORES := 4
# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4: it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BUILD := $(CURDIR)/build
PORT := $(BUILD)/tgx_port
TOP := $(BUILD)/weta_tgx
PORT_RESULTS := $(PORT)/results/asap7/tgx_port/base
TOP_RESULTS := $(TOP)/results/asap7/weta_tgx/base
PORT_VIEWS := $(PORT)/views

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ORFS_PORT = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tgx_port/config.mk WORK_HOME=$(PORT)
# From the tree on, repair times the slow and the fast corner together. The
# earlier stages keep the single slow corner that their databases came from.
ORFS_PORT_LATE = $(ORFS_PORT) CORNERS='slow fast'
ORFS_TOP_SYNTH = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/weta_tgx/config.mk WORK_HOME=$(TOP)
ORFS_TOP = $(ORFS_TOP_SYNTH) TGX_PORT_VIEWS=$(PORT_VIEWS) TGX_PORT_GDS=$(PORT_RESULTS)/6_final.gds
ORFS_TOP_LATE = $(ORFS_TOP) CORNERS='slow fast'
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
TIMED = /usr/bin/time -f '%e s, %M kB' -a -o
orfs_value = $$($(1) print-$(2) | sed -n 's/^$(2): //p')

RTL := $(sort $(wildcard rtl/*.sv))
LIB_TCL := $(wildcard flow/lib/*.tcl)

.PHONY: cts-top grt-top route-top gds-top handoff signoff signoff-top scan-shift-placed
.PHONY: all synth-port floorplan-port place-port report-port views-port \
        cts-port report-cts-port grt-port route-port report-route-port gds-port signoff-port \
        synth-top floorplan-top place-top report-top \
        check-floorplan check-floorplan-port check-floorplan-top check-floorplan-selftest \
        early-port early-top eco-port eco-top ci-flow ci ci-flow-step clean-port clean-top FORCE
.DELETE_ON_ERROR:

all: report-port report-top

# STAGE SUMS
# A stage runs again when the content of its inputs changes, not their time
# stamps. Each sum covers the stage's own scripts, the previous stage's
# database, the stage's section of the settings (the lines under
# '# SYNTHESIS', '# FLOORPLAN', '# POWER', '# PLACEMENT', '# CLOCK TREE',
# '# ROUTING' or '# FINISHING', and those above the first section) and the
# thread count and cell list set here. The flow
# writes the same database and constraints for the same inputs, so a stage
# that runs again and changes nothing stops there.
section = awk -v name='$(1)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3); next } section == "" || section == name' $(2)

define stage_sum
@mkdir -p $(@D)
@{ echo '$(NUM_CORES) $(DONT_USE)'; $(call section,$(1),flow/common.mk $(2)); cat $(3) /dev/null; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@D:/sums=)) $(basename $(@F)): inputs changed"; fi
endef

PORT_SETTINGS := flow/tgx_port/config.mk
CTS_TCL := flow/tgx_port/clock.tcl flow/tgx_port/setup.tcl $(addprefix flow/lib/,geometry.tcl pins.tcl scan.tcl)
TOP_SETTINGS := flow/weta_tgx/config.mk
VIEW_FILES := $(addprefix $(PORT_VIEWS)/,tgx_port.lef tgx_port_SS.lib tgx_port_TT.lib tgx_port_FF.lib tgx_port_SS.clock)
TOP_CTS_TCL := $(addprefix flow/weta_tgx/,setup.tcl tree_nets.tcl branches.tcl clock.tcl)

$(PORT)/sums/synth.md5: FORCE
	$(call stage_sum,SYNTHESIS,$(PORT_SETTINGS),$(RTL) constraints/tgx_port.func.sdc)
$(PORT)/sums/floorplan.md5: FORCE $(PORT_RESULTS)/1_synth.odb
	$(call stage_sum,FLOORPLAN,$(PORT_SETTINGS),$(PORT_RESULTS)/1_synth.odb $(PORT_RESULTS)/1_synth.sdc $(LIB_TCL) $(addprefix flow/tgx_port/,setup.tcl floorplan.tcl scan.tcl))
$(PORT)/sums/pdn.md5: FORCE $(PORT_RESULTS)/2_3_floorplan_tapcell.odb
	$(call stage_sum,POWER,$(PORT_SETTINGS),$(PORT_RESULTS)/2_3_floorplan_tapcell.odb flow/tgx_port/pdn.tcl)
$(PORT)/sums/place.md5: FORCE $(PORT_RESULTS)/2_floorplan.odb
	$(call stage_sum,PLACEMENT,$(PORT_SETTINGS),$(PORT_RESULTS)/2_floorplan.odb $(PORT_RESULTS)/2_floorplan.sdc flow/tgx_port/place.tcl)
$(PORT)/sums/legal.md5: FORCE $(PORT_RESULTS)/3_3_place_gp.odb
	$(call stage_sum,PLACEMENT,$(PORT_SETTINGS),$(PORT_RESULTS)/3_3_place_gp.odb)
$(PORT)/sums/cts.md5: FORCE $(PORT_RESULTS)/3_5_place_dp.odb
	$(call stage_sum,CLOCK TREE,$(PORT_SETTINGS),$(PORT_RESULTS)/3_5_place_dp.odb $(PORT_RESULTS)/2_floorplan.sdc constraints/tgx_port.func.sdc $(CTS_TCL))
$(PORT)/sums/grt.md5: FORCE $(PORT_RESULTS)/4_cts.odb
	$(call stage_sum,ROUTING,$(PORT_SETTINGS),$(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/4_cts.sdc flow/tgx_port/global_route.tcl)
$(PORT)/sums/route.md5: FORCE $(PORT_RESULTS)/5_1_grt.odb
	$(call stage_sum,ROUTING,$(PORT_SETTINGS),$(PORT_RESULTS)/5_1_grt.odb $(PORT_RESULTS)/5_1_grt.sdc)
$(PORT)/sums/final.md5: FORCE $(PORT_RESULTS)/5_route.odb
	$(call stage_sum,FINISHING,$(PORT_SETTINGS),$(PORT_RESULTS)/5_route.odb $(PORT_RESULTS)/5_route.sdc)
$(PORT)/sums/views.md5: FORCE $(PORT_RESULTS)/6_final.odb $(PORT_VIEWS)/abstract.sdc
	$(call stage_sum,FINISHING,$(PORT_SETTINGS),$(PORT_RESULTS)/6_final.odb $(PORT_VIEWS)/abstract.sdc flow/lib/abstract.tcl flow/lib/load.tcl)
$(PORT)/sums/report-cts.md5: FORCE $(PORT_RESULTS)/4_cts.odb
	$(call stage_sum,CLOCK TREE,$(PORT_SETTINGS),$(PORT_RESULTS)/4_cts.odb constraints/tgx_port.func.sdc flow/lib/clock_report.tcl flow/lib/load.tcl)
$(PORT)/sums/report-route.md5: FORCE $(PORT_RESULTS)/6_final.odb
	$(call stage_sum,FINISHING,$(PORT_SETTINGS),$(PORT_RESULTS)/6_final.odb constraints/tgx_port.func.sdc flow/lib/clock_report.tcl flow/lib/load.tcl flow/lib/routed_image.py)
$(PORT)/sums/report.md5: FORCE $(PORT_RESULTS)/3_3_place_gp.odb
	$(call stage_sum,PLACEMENT,$(PORT_SETTINGS),$(PORT_RESULTS)/3_3_place_gp.odb constraints/tgx_port.func.sdc flow/lib/report.tcl flow/lib/load.tcl flow/lib/image.py)

$(TOP)/sums/synth.md5: FORCE
	$(call stage_sum,SYNTHESIS,$(TOP_SETTINGS),$(RTL) constraints/weta_tgx.func.sdc flow/weta_tgx/synth.tcl)
$(TOP)/sums/floorplan.md5: FORCE $(TOP_RESULTS)/1_2_yosys.v $(PORT_VIEWS)/tgx_port.lef
	$(call stage_sum,FLOORPLAN,$(TOP_SETTINGS),$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(VIEW_FILES) $(LIB_TCL) $(addprefix flow/weta_tgx/,setup.tcl floorplan.tcl scan.tcl))
$(TOP)/sums/pdn.md5: FORCE $(TOP_RESULTS)/2_3_floorplan_tapcell.odb
	$(call stage_sum,POWER,$(TOP_SETTINGS),$(TOP_RESULTS)/2_3_floorplan_tapcell.odb flow/weta_tgx/pdn.tcl)
$(TOP)/sums/place.md5: FORCE $(TOP_RESULTS)/2_floorplan.odb
	$(call stage_sum,PLACEMENT,$(TOP_SETTINGS),$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(addprefix flow/weta_tgx/,setup.tcl place.tcl trunk.tcl) flow/lib/scan.tcl)
$(TOP)/sums/legal.md5: FORCE $(TOP_RESULTS)/3_3_place_gp.odb
	$(call stage_sum,PLACEMENT,$(TOP_SETTINGS),$(TOP_RESULTS)/3_3_place_gp.odb)
$(TOP)/sums/cts.md5: FORCE $(TOP_RESULTS)/3_5_place_dp.odb
	$(call stage_sum,CLOCK TREE,$(TOP_SETTINGS),$(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/2_floorplan.sdc constraints/weta_tgx.func.sdc $(TOP_CTS_TCL) $(VIEW_FILES))
$(TOP)/sums/grt.md5: FORCE $(TOP_RESULTS)/4_cts.odb
	$(call stage_sum,ROUTING,$(TOP_SETTINGS),$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(addprefix flow/weta_tgx/,route.tcl global_route.tcl))
$(TOP)/sums/route.md5: FORCE $(TOP_RESULTS)/5_1_grt.odb
	$(call stage_sum,ROUTING,$(TOP_SETTINGS),$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(addprefix flow/weta_tgx/,detail_route.tcl setup.tcl branches.tcl route.tcl clock_eco.tcl clock_eco_apply.tcl) $(VIEW_FILES))
$(TOP)/sums/final.md5: FORCE $(TOP_RESULTS)/5_route.odb
	$(call stage_sum,FINISHING,$(TOP_SETTINGS),$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(PORT_RESULTS)/6_final.gds flow/weta_tgx/final_report.tcl)
$(TOP)/sums/report.md5: FORCE $(TOP_RESULTS)/3_3_place_gp.odb
	$(call stage_sum,PLACEMENT,$(TOP_SETTINGS),$(TOP_RESULTS)/3_3_place_gp.odb constraints/weta_tgx.func.sdc flow/lib/report.tcl flow/lib/load.tcl flow/lib/image.py)

# REPORTS
# $(1) level folder, $(2) ORFS call, $(3) SDC, $(4) level, $(5) top routing
# layer, $(6) database
define synth_report
	TGX_NETLIST=$< TGX_UTILIZATION=0.58 \
	  TGX_LEFS="$(call orfs_value,$(2),TECH_LEF) $(call orfs_value,$(2),SC_LEF) $(call orfs_value,$(2),ADDITIONAL_LEFS)" \
	  $(OPENROAD) flow/lib/synth_summary.tcl | sed -n '/^cells/,$$p' > $@
	@cat $@
endef

define placed_report
	@mkdir -p $(@D)
	TGX_DB=$(6) TGX_SDC=$(3) TGX_OUT=$(@D) TGX_LEVEL=$(4) TGX_TOP_LAYER=$(5) \
	  LIB_FILES="$(call orfs_value,$(2),LIB_FILES)" \
	  $(TIMED) $(1)/times/report.txt $(OPENROAD) flow/lib/report.tcl > $(@D)/report.log 2>&1 \
	  || { tail -20 $(@D)/report.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(@D)/report.log >> $@
	DEF=$(@D)/placed.def PNG=$(@D)/placed.png \
	  LEFS="$(call orfs_value,$(2),TECH_LEF) $(call orfs_value,$(2),SC_LEF) $(call orfs_value,$(2),ADDITIONAL_LEFS)" \
	  klayout -zz -r flow/lib/image.py > $(@D)/image.log 2>&1
	@cat $@
	@echo "Picture: $(@D)/placed.png"
endef

# Insertion, skew and slack of a level's built tree, one session per corner.
define tree_report
	@mkdir -p $(@D)
	for corner in SS:WC FF:BC; do \
	  TGX_DB=$(1) TGX_SDC=constraints/tgx_port.func.sdc TGX_OUT=$(@D) TGX_CORNER=$${corner%:*} \
	    LIB_FILES="$(call orfs_value,$(ORFS_PORT) CORNER=$${corner#*:},LIB_FILES)" \
	    $(TIMED) $(PORT)/times/report.txt $(OPENROAD) flow/lib/clock_report.tcl > $(@D)/clocks_$${corner%:*}.log 2>&1 \
	    || { tail -20 $(@D)/clocks_$${corner%:*}.log; exit 1; }; \
	done
	cat $(@D)/clocks_SS.txt $(@D)/clocks_FF.txt > $@
	@cat $@
endef

# PARTITION
# Yosys sees LVT alone, so that SLVT enters only where repair asks for it.
$(PORT_RESULTS)/1_2_yosys.v: $(PORT)/sums/synth.md5
	@mkdir -p $(PORT)/times
	$(TIMED) $(PORT)/times/synth.txt $(ORFS_PORT) ASAP7_USE_VT=LVT do-yosys-canonicalize do-yosys

$(PORT_RESULTS)/1_synth.odb: $(PORT_RESULTS)/1_2_yosys.v
	$(TIMED) $(PORT)/times/synth.txt $(ORFS_PORT) do-1_synth

$(PORT)/reports/synth.txt: $(PORT_RESULTS)/1_2_yosys.v flow/lib/synth_summary.tcl
	@mkdir -p $(@D)
	$(call synth_report,$(PORT),$(ORFS_PORT))

$(PORT_RESULTS)/2_3_floorplan_tapcell.odb: $(PORT)/sums/floorplan.md5
	$(TIMED) $(PORT)/times/floorplan.txt $(ORFS_PORT) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(PORT_RESULTS)/2_floorplan.odb: $(PORT)/sums/pdn.md5
	$(TIMED) $(PORT)/times/pdn.txt $(ORFS_PORT) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(PORT_RESULTS)/3_3_place_gp.odb: $(PORT)/sums/place.md5
	$(TIMED) $(PORT)/times/place.txt $(ORFS_PORT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair of slew and load, and legalization: the database that the checks,
# the abstract and sign-off's early run read.
$(PORT_RESULTS)/3_5_place_dp.odb: $(PORT)/sums/legal.md5
	$(TIMED) $(PORT)/times/legalize.txt $(ORFS_PORT) do-3_4_place_resized do-3_5_place_dp

$(PORT)/reports/placed.txt: $(PORT)/sums/report.md5
	$(call placed_report,$(PORT),$(ORFS_PORT),constraints/tgx_port.func.sdc,partition,M5,$(PORT_RESULTS)/3_3_place_gp.odb)

# Abstract of the routed partition for the top: one LEF, and Liberty written
# in one session per corner from constraints without a driving cell, because
# write_timing_model counts the clock port's driver into every arc.
$(PORT_VIEWS)/abstract.sdc: constraints/tgx_port.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PORT_VIEWS)/tgx_port.lef: $(PORT)/sums/views.md5
	for corner in SS:WC TT:TC FF:BC; do \
	  TGX_DB=$(PORT_RESULTS)/6_final.odb TGX_SDC=$(PORT_VIEWS)/abstract.sdc TGX_OUT=$(PORT_VIEWS) TGX_CORNER=$${corner%:*} \
	    LIB_FILES="$(call orfs_value,$(ORFS_PORT) CORNER=$${corner#*:},LIB_FILES)" \
	    $(TIMED) $(PORT)/times/views.txt $(OPENROAD) flow/lib/abstract.tcl > $(PORT_VIEWS)/abstract_$${corner%:*}.log 2>&1 \
	    || { tail -20 $(PORT_VIEWS)/abstract_$${corner%:*}.log; exit 1; }; \
	done

$(PORT_RESULTS)/4_cts.odb: $(PORT)/sums/cts.md5
	$(TIMED) $(PORT)/times/cts.txt $(ORFS_PORT_LATE) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

$(PORT_RESULTS)/5_1_grt.odb: $(PORT)/sums/grt.md5
	rm -f $@
	$(TIMED) $(PORT)/times/grt.txt $(ORFS_PORT_LATE) run RUN_SCRIPT=$(CURDIR)/flow/tgx_port/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@

$(PORT_RESULTS)/5_route.odb: $(PORT)/sums/route.md5
	$(TIMED) $(PORT)/times/route.txt $(ORFS_PORT_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Density fill, the final database with its netlist and parasitics, and the
# stream.
$(PORT_RESULTS)/6_final.odb: $(PORT)/sums/final.md5
	$(TIMED) $(PORT)/times/final.txt $(ORFS_PORT_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(PORT)/reports/cts/clocks.txt: $(PORT)/sums/report-cts.md5
	$(call tree_report,$(PORT_RESULTS)/4_cts.odb)

$(PORT)/reports/route/clocks.txt: $(PORT)/sums/report-route.md5
	$(call tree_report,$(PORT_RESULTS)/6_final.odb)
	grep -h 'Total\|overflow' $(PORT)/logs/asap7/tgx_port/base/5_1_grt.log | tail -3
	DEF=$(PORT_RESULTS)/6_final.def PNG=$(@D)/routed.png \
	  LEFS="$(call orfs_value,$(ORFS_PORT),TECH_LEF) $(call orfs_value,$(ORFS_PORT),SC_LEF) $(call orfs_value,$(ORFS_PORT),ADDITIONAL_LEFS)" \
	  klayout -zz -r flow/lib/routed_image.py > $(@D)/image.log 2>&1
	@echo "Picture: $(@D)/routed.png"

synth-port: $(PORT)/reports/synth.txt
floorplan-port: $(PORT_RESULTS)/2_floorplan.odb
place-port: $(PORT_RESULTS)/3_5_place_dp.odb
report-port: $(PORT)/reports/placed.txt
cts-port: $(PORT_RESULTS)/4_cts.odb
report-cts-port: $(PORT)/reports/cts/clocks.txt
grt-port: $(PORT_RESULTS)/5_1_grt.odb
route-port: $(PORT_RESULTS)/5_route.odb
gds-port: $(PORT_RESULTS)/6_final.odb
report-route-port: $(PORT)/reports/route/clocks.txt
views-port: $(PORT_VIEWS)/tgx_port.lef

signoff-port: $(PORT_RESULTS)/6_final.odb
	signoff run signoff/tgx_port.toml

# TOP
# The partition is a black box in synthesis. Its abstract is needed from the
# database on, so the top's netlist becomes a database with the floorplan.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP)/sums/synth.md5
	@mkdir -p $(TOP)/times
	$(TIMED) $(TOP)/times/synth.txt $(ORFS_TOP_SYNTH) ASAP7_USE_VT=LVT do-yosys-canonicalize do-yosys

$(TOP)/reports/synth.txt: $(TOP_RESULTS)/1_2_yosys.v flow/lib/synth_summary.tcl
	@mkdir -p $(@D)
	$(call synth_report,$(TOP),$(ORFS_TOP_SYNTH))

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP)/sums/floorplan.md5
	$(TIMED) $(TOP)/times/floorplan.txt $(ORFS_TOP) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/sums/pdn.md5
	$(TIMED) $(TOP)/times/pdn.txt $(ORFS_TOP) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP)/sums/place.md5
	$(TIMED) $(TOP)/times/place.txt $(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP)/sums/legal.md5
	$(TIMED) $(TOP)/times/legalize.txt $(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp

$(TOP)/reports/placed.txt: $(TOP)/sums/report.md5
	$(call placed_report,$(TOP),$(ORFS_TOP),constraints/weta_tgx.func.sdc,top,M7,$(TOP_RESULTS)/3_3_place_gp.odb)

$(TOP_RESULTS)/4_cts.odb: $(TOP)/sums/cts.md5
	$(TIMED) $(TOP)/times/cts.txt $(ORFS_TOP_LATE) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP)/sums/grt.md5
	rm -f $@
	$(TIMED) $(TOP)/times/grt.txt $(ORFS_TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/weta_tgx/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@

# Detailed routing of the top takes twelve threads, pinned like the rest.
# The first route gives the clock ECO its routed arrivals, the ECO puts its
# pads into the global-routed database, and a second route of that
# database in a work area of its own gives the layout.
# The first route of the top fell to 153 violations in 10 iterations and
# then stayed between 150 and 245 until it was stopped in its 58th, so the
# router stops after 20 and what is left stands in the DRC report.
ROUTE_CORES := 12
ROUTE_ITERATIONS := 20

ORFS_TOP_ROUTE = $(ORFS_TOP_LATE) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS)
SECOND_ROUTE := $(TOP)/second

$(TOP_RESULTS)/5_route.odb: $(TOP)/sums/route.md5
	$(TIMED) $(TOP)/times/route.txt $(ORFS_TOP_ROUTE) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_first.odb
	$(TIMED) $(TOP)/times/clock_eco.txt $(ORFS_TOP_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/weta_tgx/clock_eco.tcl RUN_LOG_NAME_STEM=5_2_clock_eco
	$(TIMED) $(TOP)/times/clock_eco.txt $(ORFS_TOP_ROUTE) TGX_SECOND_ROUTE=$(SECOND_ROUTE)/results/asap7/weta_tgx/base \
	  run RUN_SCRIPT=$(CURDIR)/flow/weta_tgx/clock_eco_apply.tcl RUN_LOG_NAME_STEM=5_2_clock_eco_apply
	$(TIMED) $(TOP)/times/route.txt $(ORFS_TOP_ROUTE) WORK_HOME=$(SECOND_ROUTE) do-5_2_route
	cp $(SECOND_ROUTE)/results/asap7/weta_tgx/base/5_2_route.odb $(TOP_RESULTS)/5_2_route.odb
	$(TIMED) $(TOP)/times/route.txt $(ORFS_TOP_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP)/sums/final.md5
	$(TIMED) $(TOP)/times/final.txt $(ORFS_TOP_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

synth-top: $(TOP)/reports/synth.txt
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_5_place_dp.odb
report-top: $(TOP)/reports/placed.txt
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
gds-top: $(TOP_RESULTS)/6_final.odb

signoff-top: $(TOP_RESULTS)/6_final.odb
	signoff run signoff/weta_tgx.toml

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command at each level
# and the project's own checks on the final layouts. Every step runs even
# when one before it fails, and the target fails where any one does.
SIGNOFF_STEPS := gds-port signoff-port views-port gds-top signoff-top handoff \
  scan-shift-port scan-shift-top flat-timing trunk-report ir-sum \
  check-vt check-gating check-resets-x check-floorplan-port check-floorplan-top \
  scan-shift-selftest hierarchy-selftest check-own-selftest
FINAL_DBS := PORT_PLACED_DB=$(PORT_RESULTS)/6_final.odb TOP_PLACED_DB=$(TOP_RESULTS)/6_final.odb \
  FLOORPLAN_PORT_DB=$(PORT_RESULTS)/6_final.odb FLOORPLAN_TOP_DB=$(TOP_RESULTS)/6_final.odb

signoff:
	@mkdir -p build/signoff_steps
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(FINAL_DBS) > build/signoff_steps/$$step.log 2>&1; status=$$?; \
	  if [ $$status = 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step (build/signoff_steps/$$step.log)"; tail -5 build/signoff_steps/$$step.log; \
	  fi; \
	  grep -h '^SIGNOFF ' build/signoff_steps/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# HAND-OFF VIEWS
# The block as chip integration takes it: stream, abstract, Liberty at each
# corner from a session of its own, netlist, parasitics and the constraints
# of each mode.
HANDOFF := $(BUILD)/handoff

$(HANDOFF)/abstract.sdc: constraints/weta_tgx.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/sums/views.md5: FORCE $(TOP_RESULTS)/6_final.odb $(HANDOFF)/abstract.sdc
	$(call stage_sum,FINISHING,$(TOP_SETTINGS),$(TOP_RESULTS)/6_final.odb $(HANDOFF)/abstract.sdc $(VIEW_FILES) flow/lib/abstract.tcl flow/lib/load.tcl)

$(HANDOFF)/weta_tgx.lef: $(TOP)/sums/views.md5
	for corner in SS:WC TT:TC FF:BC; do \
	  TGX_DB=$(TOP_RESULTS)/6_final.odb TGX_SDC=$(HANDOFF)/abstract.sdc TGX_OUT=$(HANDOFF) TGX_CORNER=$${corner%:*} \
	    LIB_FILES="$(call orfs_value,$(ORFS_TOP) CORNER=$${corner#*:},LIB_FILES)" \
	    $(TIMED) $(TOP)/times/views.txt $(OPENROAD) flow/lib/abstract.tcl > $(HANDOFF)/abstract_$${corner%:*}.log 2>&1 \
	    || { tail -20 $(HANDOFF)/abstract_$${corner%:*}.log; exit 1; }; \
	done

handoff: $(HANDOFF)/weta_tgx.lef
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/weta_tgx.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/weta_tgx.v
	cp constraints/weta_tgx.func.sdc constraints/weta_tgx.shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# ECO
# One repair round on a level's latest database (placed for now), written
# beside the flow's results as eco/eco.odb.
ECO_FROM ?= 3_5_place_dp

eco-port: $(PORT_RESULTS)/$(ECO_FROM).odb
	@mkdir -p $(PORT)/eco
	TGX_DB=$< TGX_SDC=constraints/tgx_port.func.sdc TGX_OUT=$(PORT)/eco \
	  LIB_FILES="$(call orfs_value,$(ORFS_PORT),LIB_FILES)" \
	  $(TIMED) $(PORT)/times/eco.txt $(OPENROAD) flow/tgx_port/eco.tcl > $(PORT)/eco/eco.log 2>&1 \
	  || { tail -20 $(PORT)/eco/eco.log; exit 1; }
	grep -A1 'worst slack\|tns' $(PORT)/eco/eco.log

eco-top: $(TOP_RESULTS)/$(ECO_FROM).odb
	@mkdir -p $(TOP)/eco
	TGX_DB=$< TGX_SDC=constraints/weta_tgx.func.sdc TGX_OUT=$(TOP)/eco \
	  LIB_FILES="$(call orfs_value,$(ORFS_TOP),LIB_FILES)" \
	  $(TIMED) $(TOP)/times/eco.txt $(OPENROAD) flow/weta_tgx/eco.tcl > $(TOP)/eco/eco.log 2>&1 \
	  || { tail -20 $(TOP)/eco/eco.log; exit 1; }
	grep -A1 'worst slack\|tns' $(TOP)/eco/eco.log

# CHECKS
CHECK = $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-port check-floorplan-top

FLOORPLAN_PORT_DB ?= $(PORT_RESULTS)/3_5_place_dp.odb
FLOORPLAN_TOP_DB ?= $(TOP_RESULTS)/3_5_place_dp.odb

check-floorplan-port: $(FLOORPLAN_PORT_DB)
	TGX_LEVEL=partition TGX_DB=$< TGX_SETTINGS="flow/common.mk flow/tgx_port/config.mk" $(CHECK)

check-floorplan-top: $(FLOORPLAN_TOP_DB)
	TGX_LEVEL=top TGX_DB=$< TGX_SETTINGS="flow/common.mk flow/weta_tgx/config.mk" $(CHECK)

# The check must refuse a settings file with a 14 um channel.
check-floorplan-selftest:
	@if TGX_LEVEL=settings TGX_SETTINGS="flow/common.mk tests/cases/wide_channel.mk" $(CHECK); then \
	  echo "check_floorplan passed tests/cases/wide_channel.mk"; exit 1; \
	else \
	  echo "check_floorplan refused tests/cases/wide_channel.mk, as it must"; \
	fi

early-port: $(PORT_RESULTS)/3_5_place_dp.odb
	signoff run signoff/tgx_port.toml --early $<

early-top: $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/weta_tgx.toml --early $<

# The chains of the placed partition are shifted through, and the shift
# check must refuse its bad cases on that netlist too.
$(PORT_RESULTS)/3_5_place_dp.v: $(PORT_RESULTS)/3_5_place_dp.odb flow/lib/write_netlist.tcl
	TGX_DB=$< TGX_NETLIST=$@ $(OPENROAD) flow/lib/write_netlist.tcl > $(PORT)/logs/write_netlist.log 2>&1

scan-shift-placed: $(PORT_RESULTS)/3_5_place_dp.v
	$(MAKE) --no-print-directory scan-shift-port scan-shift-selftest SCAN_PORT_NETLIST=$<

ci-flow: check-floorplan-port check-floorplan-selftest early-port early-top scan-shift-placed check-resets-x check-own-selftest

# CONTINUOUS INTEGRATION
# The function checks of both levels run beside the partition's flow. Each
# step's output is in build/ci, and a failed step prints its tail.
CI_STEPS := signoff-weta_tgx signoff-tgx_port flow

ci-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$*

ci-flow-step: ci-flow

ci:
	@mkdir -p build/ci
	@for step in $(CI_STEPS); do \
	  target=ci-$$step; [ $$step = flow ] && target=ci-flow-step; \
	  { $(MAKE) --no-print-directory $$target > build/ci/$$step.log 2>&1; echo $$? > build/ci/$$step.status; } & \
	done; wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/$$step.status)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; grep -h '^SIGNOFF\|^figures' build/ci/$$step.log; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -30 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

clean-port:
	rm -rf $(PORT)

clean-top:
	rm -rf $(TOP)

FORCE:

include scripts/checks.mk
include scripts/scan_shift.mk
include scripts/hierarchy.mk
