# Testbench in Poppy

POPPY_DIR := $(BUILD)/caribou_bin/poppy
POPPY_FLAGS := --top caribou_bin_tb --cache $(POPPY_DIR)/cache --build-threads 4 --threads 1

# Four states by default; POPPY_STATES=two runs the block in two states, as Verilator does
POPPY_STATES ?= four
POPPY_STATE_four :=
POPPY_STATE_two := --two-state=0 --two-state-module caribou_bin
POPPY_STATE_reset_random := --two-state=random:7 --two-state-module caribou_bin
poppy_state = $(or $(POPPY_STATE_$(1)),$(POPPY_STATE_$(POPPY_STATES)))

.PHONY: sim-four-state

# Cases and their plusargs come from tb/bench.mk
sim-four-state:
	@test -n "$(BENCH_CASES)" || { echo "tb/bench.mk is not included"; exit 1; }
	@mkdir -p $(POPPY_DIR)
	python3 tb/files.py > $(POPPY_DIR)/files.f
	@poppy --version
	@passed=0; failed=0; \
	$(foreach name,$(BENCH_CASES),\
	  if tb/run_case.sh $(name) $(POPPY_DIR)/$(name).log poppy sim -f $(POPPY_DIR)/files.f \
	       $(POPPY_FLAGS) $(call poppy_state,$(name)) +test=$(name) $(BENCH_ARGS_$(name)) \
	       +period_ns=$(BENCH_PERIOD_NS); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
