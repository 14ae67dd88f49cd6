# Four-state run of the synthesized netlists for unknown control outputs

XCHECK_TIMEOUT ?= 1800
XCHECK_THREADS ?= 3
XCHECK_SIMULATOR = poppy sim --top xcheck_tb --cache $(BUILD)/caribou_bin/xcheck/cache \
  --build-threads $(XCHECK_THREADS) --threads 1 -nospecify --seed 1
XCHECK_BAD_DIR := $(BUILD)/caribou_bin/xcheck_bad

# Testbench cases that give the traffic: one long run and two with resets in mid-run
XCHECK_CASES ?= workload resets reset_sweep

.PHONY: xcheck xcheck-netlist xcheck-rtl test-xcheck

# Every case, on the netlists or on the RTL
define XCHECK_RUN
	@passed=0; failed=0; \
	for name in $(XCHECK_CASES); do \
	  echo "== $$name"; \
	  if python3 scripts/xcheck.py --build $(BUILD) --timeout $(XCHECK_TIMEOUT) --source $(1) --test $$name \
	       --simulator "$(XCHECK_SIMULATOR)"; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "x-check of the $(1): $$passed cases passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

xcheck: xcheck-netlist

xcheck-netlist:
	$(call XCHECK_RUN,netlist)

xcheck-rtl:
	$(call XCHECK_RUN,rtl)

# Broken copies: the register behind refetch_valid at the top, then the one behind the
# lanes' slot_ready, takes its own output as data and so never leaves X
define XCHECK_BAD_RUN
	@mkdir -p $(XCHECK_BAD_DIR)/$(2)
	@if python3 scripts/xcheck.py --build $(BUILD) --timeout $(XCHECK_TIMEOUT) --work $(XCHECK_BAD_DIR)/$(2) \
	     --$(1) $(2) --simulator "$(XCHECK_SIMULATOR)" > $(XCHECK_BAD_DIR)/$(2)/run.log 2>&1; then \
	  cat $(XCHECK_BAD_DIR)/$(2)/run.log; echo "the x-check passed a register without reset"; exit 1; \
	fi; \
	if grep -q "XCHECK FAIL: $(3) is unknown" $(XCHECK_BAD_DIR)/$(2)/run.log; then \
	  grep "broken copy\|XCHECK FAIL" $(XCHECK_BAD_DIR)/$(2)/run.log; echo "x-check failed on $(3), as it should"; \
	else \
	  tail -n 20 $(XCHECK_BAD_DIR)/$(2)/run.log; echo "x-check did not fail on $(3)"; exit 1; \
	fi
endef

test-xcheck:
	$(call XCHECK_BAD_RUN,break-port,refetch_valid,refetch_valid)
	$(call XCHECK_BAD_RUN,break-lane-port,slot_ready,u_lane0.slot_ready)
