# HIERARCHY CHECKS
# Flat timing, the core clock trunk and the summed IR drop of both levels,
# read from their sign-off folders. No target here starts the flow or a
# sign-off run. Each check exits with 1 on a miss and with 2 when it cannot
# run.
.PHONY: flat-timing trunk-report ir-sum hierarchy-selftest

TOP_SIGNOFF ?= build/signoff/weta_tgx
PORT_SIGNOFF ?= build/signoff/tgx_port
HIERARCHY_OUT ?= build/checks

# Liberty of a corner as the top's flow lists it, the SRAM's included.
# $(1) sign-off corner, $(2) flow corner
hierarchy_liberty = --liberty $(1) "$(call orfs_value,$(ORFS_TOP_SYNTH) CORNER=$(2),LIB_FILES)"
HIERARCHY_LIBERTY = $(call hierarchy_liberty,SS,WC) $(call hierarchy_liberty,TT,TC) $(call hierarchy_liberty,FF,BC)
HIERARCHY_LEVELS = --top $(TOP_SIGNOFF) --partition $(PORT_SIGNOFF)

# The partitions' own crossing bounds, which only a flat session sees.
flat-timing:
	python3 scripts/flat_timing.py $(HIERARCHY_LEVELS) $(HIERARCHY_LIBERTY) \
	  --extra-sdc constraints/weta_tgx.flat.sdc --out $(HIERARCHY_OUT)/flat_timing

trunk-report:
	python3 scripts/trunk_report.py $(HIERARCHY_LEVELS) $(HIERARCHY_LIBERTY) --out $(HIERARCHY_OUT)/trunk_report \
	  --document doc/trunk_report.rst

ir-sum:
	python3 scripts/ir_sum.py $(HIERARCHY_LEVELS) --out $(HIERARCHY_OUT)/ir_sum

# SELF-TEST
# Each check must refuse its bad case with status 1. The IR case needs no
# timing run, flat timing takes the partition alone at one corner, and the
# trunk case needs the top's sign-off folder.
SELFTEST_IR_SUM := python3 scripts/ir_sum.py --top tests/cases/ir_drop/weta_tgx \
  --partition tests/cases/ir_drop/tgx_port --out $(HIERARCHY_OUT)/selftest_ir_sum
SELFTEST_FLAT_TIMING = python3 scripts/flat_timing.py --top $(PORT_SIGNOFF) --design tgx_port \
  --corners SS --modes func --extra-sdc tests/cases/short_core_period.sdc \
  $(call hierarchy_liberty,SS,WC) --out $(HIERARCHY_OUT)/selftest_flat_timing
SELFTEST_TRUNK_REPORT = python3 scripts/trunk_report.py $(HIERARCHY_LEVELS) \
  --corners SS --modes func --extra-sdc tests/cases/late_gate.sdc \
  $(call hierarchy_liberty,SS,WC) --out $(HIERARCHY_OUT)/selftest_trunk_report

hierarchy-selftest:
	@mkdir -p $(HIERARCHY_OUT)
	@failed=0; \
	refused() { \
	  tail -1 $$3; \
	  if [ $$1 = 1 ]; then echo "$$2: bad case refused, as it must be"; \
	  else echo "$$2: bad case not refused (status $$1, log $$3)"; failed=$$((failed + 1)); fi; \
	}; \
	$(SELFTEST_IR_SUM) > $(HIERARCHY_OUT)/selftest_ir_sum.log 2>&1; \
	refused $$? ir_sum $(HIERARCHY_OUT)/selftest_ir_sum.log; \
	$(SELFTEST_FLAT_TIMING) > $(HIERARCHY_OUT)/selftest_flat_timing.log 2>&1; \
	refused $$? flat_timing $(HIERARCHY_OUT)/selftest_flat_timing.log; \
	$(SELFTEST_TRUNK_REPORT) > $(HIERARCHY_OUT)/selftest_trunk_report.log 2>&1; \
	refused $$? trunk_report $(HIERARCHY_OUT)/selftest_trunk_report.log; \
	echo "$$((3 - failed)) passed, $$failed failed"; \
	[ $$failed = 0 ]
