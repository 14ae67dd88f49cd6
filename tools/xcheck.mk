# Four-state run of the synthesized netlists for unknown control outputs

XCHECK_TIMEOUT ?= 1800
XCHECK_THREADS ?= 3
XCHECK_SIMULATOR = poppy sim --top xcheck_tb --cache $(BUILD)/caribou_bin/xcheck/cache \
  --build-threads $(XCHECK_THREADS) --threads 1 -nospecify --seed 1
XCHECK_BAD_DIR := $(BUILD)/caribou_bin/xcheck_bad

# Testbench cases that give the traffic: one long run and two with resets in mid-run
XCHECK_CASES ?= workload resets reset_sweep

# The ECO netlists of both levels, each case in a folder of its own
XCHECK_ECO_DIR := $(ECO_CHECKS_ROOT)/caribou_bin/eco_checks/xcheck
XCHECK_ECO_NETLISTS = --top-netlist $(ECO_LAYOUT_caribou_bin)/final.v --lane-netlist $(ECO_LAYOUT_bin_lane)/final.v

.PHONY: xcheck xcheck-netlist xcheck-rtl xcheck-eco test-xcheck test-xcheck-eco

# Every case, on the netlists or on the RTL
# The second argument names the run in the summary, and the third adds options, in which the
# shell's name holds the case.
define XCHECK_RUN
	@passed=0; failed=0; \
	for name in $(XCHECK_CASES); do \
	  echo "== $$name"; \
	  if python3 scripts/xcheck.py --build $(BUILD) --timeout $(XCHECK_TIMEOUT) --source $(1) --test $$name \
	       --simulator "$(XCHECK_SIMULATOR)" $(3); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "x-check of the $(2): $$passed cases passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

xcheck: xcheck-netlist

xcheck-netlist:
	$(call XCHECK_RUN,netlist,netlist)

xcheck-rtl:
	$(call XCHECK_RUN,rtl,rtl)

xcheck-eco:
	$(call XCHECK_RUN,netlist,ECO netlists,$(XCHECK_ECO_NETLISTS) --work $(XCHECK_ECO_DIR)/$$name)

# Broken copies: the register behind refetch_valid at the top, then the one behind the
# lanes' slot_ready, takes its own output as data and so never leaves X
# The fourth argument adds options and the fifth names the run's folder.
define XCHECK_BAD_RUN
	@mkdir -p $(XCHECK_BAD_DIR)/$(5)$(2)
	@if python3 scripts/xcheck.py --build $(BUILD) --timeout $(XCHECK_TIMEOUT) --work $(XCHECK_BAD_DIR)/$(5)$(2) \
	     --$(1) $(2) --simulator "$(XCHECK_SIMULATOR)" $(4) > $(XCHECK_BAD_DIR)/$(5)$(2)/run.log 2>&1; then \
	  cat $(XCHECK_BAD_DIR)/$(5)$(2)/run.log; echo "the x-check passed a register without reset"; exit 1; \
	fi; \
	if grep -q "XCHECK FAIL: $(3) is unknown" $(XCHECK_BAD_DIR)/$(5)$(2)/run.log; then \
	  grep "broken copy\|XCHECK FAIL" $(XCHECK_BAD_DIR)/$(5)$(2)/run.log; echo "x-check failed on $(3), as it should"; \
	else \
	  tail -n 20 $(XCHECK_BAD_DIR)/$(5)$(2)/run.log; echo "x-check did not fail on $(3)"; exit 1; \
	fi
endef

test-xcheck:
	$(call XCHECK_BAD_RUN,break-port,refetch_valid,refetch_valid)
	$(call XCHECK_BAD_RUN,break-lane-port,slot_ready,u_lane0.slot_ready)

# The same breaks in copies of the ECO netlists
test-xcheck-eco:
	$(call XCHECK_BAD_RUN,break-port,refetch_valid,refetch_valid,$(XCHECK_ECO_NETLISTS),eco_)
	$(call XCHECK_BAD_RUN,break-lane-port,slot_ready,u_lane0.slot_ready,$(XCHECK_ECO_NETLISTS),eco_)
