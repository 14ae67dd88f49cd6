# Scan chain flush in the simulator

SCAN_FLUSH_LEVELS := bin_lane caribou_bin
SCAN_FLUSH_TIMEOUT ?= 1800
SCAN_FLUSH_THREADS ?= 3
scan_flush_simulator = poppy sim --top scan_flush_tb --cache $(BUILD)/$(1)/scan_flush/cache \
  --build-threads $(SCAN_FLUSH_THREADS) --threads 1 -nospecify --seed 1

scan_flush_run = python3 scripts/scan_flush.py --level $(1) --build $(BUILD) --timeout $(SCAN_FLUSH_TIMEOUT) \
  --simulator "$(call scan_flush_simulator,$(1))"

# The ECO netlists, flushed against the closed layouts' chain descriptions
SCAN_FLUSH_ECO_bin_lane = --lane-netlist $(ECO_LAYOUT_bin_lane)/final.v
SCAN_FLUSH_ECO_caribou_bin = --lane-netlist $(ECO_LAYOUT_bin_lane)/final.v --top-netlist $(ECO_LAYOUT_caribou_bin)/final.v

.PHONY: scan-flush scan-flush-eco test-scan-flush $(addprefix scan-flush-,$(SCAN_FLUSH_LEVELS)) \
  $(addprefix scan-flush-eco-,$(SCAN_FLUSH_LEVELS))

scan-flush: $(addprefix scan-flush-,$(SCAN_FLUSH_LEVELS))
scan-flush-eco: $(addprefix scan-flush-eco-,$(SCAN_FLUSH_LEVELS))

define SCAN_FLUSH_LEVEL_RULES
scan-flush-$(1):
	$(call scan_flush_run,$(1))

scan-flush-eco-$(1):
	$(call scan_flush_run,$(1)) --work $(ECO_CHECKS_ROOT)/$(1)/eco_checks/scan_flush $$(SCAN_FLUSH_ECO_$(1))
endef

$(foreach level,$(SCAN_FLUSH_LEVELS),$(eval $(call SCAN_FLUSH_LEVEL_RULES,$(level))))

# Lengthen one lane chain in the description by a flop; only that chain may fail
test-scan-flush:
	@mkdir -p $(BUILD)/bin_lane/scan_flush_bad
	@echo "test-scan-flush: lane chain 3 described one flop long"
	@if python3 scripts/scan_flush.py --level bin_lane --build $(BUILD) --timeout $(SCAN_FLUSH_TIMEOUT) \
	     --work $(BUILD)/bin_lane/scan_flush_bad --override tests/cases/scan_bad/bin_lane_long_chain.json \
	     --simulator "$(call scan_flush_simulator,bin_lane)" > $(BUILD)/bin_lane/scan_flush_bad/run.log 2>&1; then \
	  cat $(BUILD)/bin_lane/scan_flush_bad/run.log; echo "the flush passed a wrong chain length"; exit 1; \
	fi; \
	grep -E '^  chain [0-9]+: [0-9]+ shifts, ' $(BUILD)/bin_lane/scan_flush_bad/run.log; \
	failed=$$(grep -cE '^  chain [0-9]+: [0-9]+ shifts, FAIL' $(BUILD)/bin_lane/scan_flush_bad/run.log); \
	if [ "$$failed" = 1 ] && grep -qE '^  chain 3: [0-9]+ shifts, FAIL' $(BUILD)/bin_lane/scan_flush_bad/run.log; then \
	  echo "scan flush failed on chain 3 alone, as it should"; \
	else \
	  tail -n 20 $(BUILD)/bin_lane/scan_flush_bad/run.log; echo "scan flush did not fail on chain 3 alone"; exit 1; \
	fi

# Tie scan_en off before the lane's SRAM enables in a copy of its netlist; only the SRAM check may fail
	@mkdir -p $(BUILD)/bin_lane/scan_flush_ungated
	@echo "test-scan-flush: lane SRAM enables without the scan_en gate"
	@if python3 scripts/scan_flush.py --level bin_lane --build $(BUILD) --timeout $(SCAN_FLUSH_TIMEOUT) \
	     --work $(BUILD)/bin_lane/scan_flush_ungated --ungate-srams \
	     --simulator "$(call scan_flush_simulator,bin_lane)" > $(BUILD)/bin_lane/scan_flush_ungated/run.log 2>&1; then \
	  cat $(BUILD)/bin_lane/scan_flush_ungated/run.log; echo "the flush passed SRAMs enabled in shift"; exit 1; \
	fi; \
	grep -E '^ungated: |^  sram: |^  SCAN FLUSH' $(BUILD)/bin_lane/scan_flush_ungated/run.log; \
	if grep -qE '^  sram: 8 macros watched, 8 accessed in shift' $(BUILD)/bin_lane/scan_flush_ungated/run.log \
	   && [ "$$(grep -cE '^  chain [0-9]+: [0-9]+ shifts, .*pass$$' $(BUILD)/bin_lane/scan_flush_ungated/run.log)" = 10 ]; then \
	  echo "scan flush failed on SRAM access alone, as it should"; \
	else \
	  tail -n 20 $(BUILD)/bin_lane/scan_flush_ungated/run.log; echo "scan flush did not fail on SRAM access alone"; exit 1; \
	fi
	@echo "test-scan-flush: 2 passed, 0 failed"
