# SCAN SHIFT
# Shift simulation of every chain on the final netlists. No target depends on
# a netlist, so a check never starts the flow. Status 1 is a refused
# netlist and 2 a check that could not run.
.PHONY: scan-shift-port scan-shift-top scan-shift-selftest

SCAN_SHIFT_OUT ?= build/checks
SCAN_PORT_NETLIST ?= build/tgx_port/results/asap7/tgx_port/base/6_final.v
SCAN_TOP_NETLIST ?= build/weta_tgx/results/asap7/weta_tgx/base/6_final.v
SCAN_SHIFT := python3 scripts/scan_shift.py

scan-shift-port:
	$(SCAN_SHIFT) --level port --netlist $(SCAN_PORT_NETLIST) --out $(SCAN_SHIFT_OUT)/scan_shift_port

scan-shift-top:
	$(SCAN_SHIFT) --level top --netlist $(SCAN_TOP_NETLIST) --partition $(SCAN_PORT_NETLIST) \
	  --out $(SCAN_SHIFT_OUT)/scan_shift_top

# SELF-TEST
# One case opens a scan input and one bypasses a flop with a buffer, which
# only the flop count can see. Each must be refused with status 1.
SCAN_SHIFT_CASES := scan_si_open scan_si_bypass

scan-shift-selftest:
	@mkdir -p $(SCAN_SHIFT_OUT)/scan_shift_selftest
	@failed=0; \
	for case in $(SCAN_SHIFT_CASES); do \
	  log=$(SCAN_SHIFT_OUT)/scan_shift_selftest/$$case.log; \
	  $(SCAN_SHIFT) --level port --netlist $(SCAN_PORT_NETLIST) --patch tests/cases/$$case.sed \
	    --out $(SCAN_SHIFT_OUT)/scan_shift_selftest/$$case > $$log 2>&1; status=$$?; \
	  echo "$$case: $$(tail -1 $$log)"; \
	  if [ $$status = 1 ]; then \
	    echo "$$case: bad case refused, as it must be"; \
	  else \
	    failed=$$((failed + 1)); echo "$$case: bad case not refused (status $$status, log $$log)"; \
	  fi; \
	done; \
	[ $$failed = 0 ]
