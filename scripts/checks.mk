# OWN CHECKS
# No target here depends on a database, so a check never starts the flow.
# A check exits with 1 when it refuses its input and with 2 when it cannot
# run.
.PHONY: check-own check-resets-x check-vt check-gating check-own-selftest

CHECKS_OUT ?= build/checks
CHECKS_PORT_RESULTS := build/tgx_port/results/asap7/tgx_port/base
CHECKS_TOP_RESULTS := build/weta_tgx/results/asap7/weta_tgx/base
CHECKS_OPENROAD := openroad -no_init -threads 4 -exit

PORT_PLACED_DB ?= $(CHECKS_PORT_RESULTS)/3_5_place_dp.odb
TOP_PLACED_DB ?= $(CHECKS_TOP_RESULTS)/3_5_place_dp.odb
# The top's synthesized netlist ($(CHECKS_TOP_RESULTS)/1_2_yosys.v) can
# stand in for its database.
GATING_TOP ?= $(TOP_PLACED_DB)
GATING_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib build/tgx_port/views/tgx_port_SS.lib

check-own: check-resets-x check-vt check-gating

check-resets-x:
	python3 scripts/check_resets_x.py --out $(CHECKS_OUT)/resets_x

check-vt:
	TGX_PARTITION_DB=$(PORT_PLACED_DB) TGX_TOP_DB=$(TOP_PLACED_DB) \
	  $(CHECKS_OPENROAD) scripts/check_vt.tcl

check-gating:
	python3 scripts/check_gating.py --out $(CHECKS_OUT)/gated_flops \
	  --partition $(PORT_PLACED_DB) --partition-sdc constraints/tgx_port.func.sdc \
	  --top $(GATING_TOP) --top-sdc constraints/weta_tgx.func.sdc --liberty $(GATING_LIBERTY)

# SELF-TEST
# Each check must refuse its bad case with status 1. A pass, or a check that
# could not run, fails the self-test.
SELFTEST_RESETS_X := python3 scripts/check_resets_x.py --out $(CHECKS_OUT)/selftest_resets_x \
  --patch tests/cases/tx_loaded_unreset.patch
SELFTEST_VT := TGX_PARTITION_DB=tests/cases/slvt_heavy.def TGX_TOP_DB=tests/cases/slvt_heavy.def \
  $(CHECKS_OPENROAD) scripts/check_vt.tcl
SELFTEST_GATING := python3 scripts/check_gating.py --out $(CHECKS_OUT)/selftest_gated_flops \
  --partition tests/cases/ungated_flops.v --partition-sdc tests/cases/ungated_flops.sdc \
  --top tests/cases/ungated_flops.v --top-sdc tests/cases/ungated_flops.sdc

check-own-selftest:
	@mkdir -p $(CHECKS_OUT)
	@passed=0; failed=0; \
	for case in resets_x vt gating; do \
	  case $$case in \
	    resets_x) command='$(SELFTEST_RESETS_X)' ;; \
	    vt) command='$(SELFTEST_VT)' ;; \
	    gating) command='$(SELFTEST_GATING)' ;; \
	  esac; \
	  log=$(CHECKS_OUT)/selftest_$$case.log; \
	  sh -c "$$command" > $$log 2>&1; status=$$?; \
	  echo "$$case: $$(tail -1 $$log)"; \
	  if [ $$status = 1 ]; then \
	    passed=$$((passed + 1)); echo "$$case: bad case refused, as it must be"; \
	  else \
	    failed=$$((failed + 1)); echo "$$case: bad case not refused (status $$status, log $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
