# Testbench and test vectors

BUILD ?= build
BENCH_DIR := $(BUILD)/caribou_bin/bench
BENCH_BIN := $(BENCH_DIR)/obj/caribou_bin_tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS := 0.714
BENCH_BUDGET_S := 40

# Cases in run order, and the plusargs that a case adds to +test=NAME
BENCH_CASES := workload topologies values backpressure resets reset_sweep reset_random \
               deadlock_indexed deadlock_strip review_a review_b random
BENCH_ARGS_reset_random := +verilator+rand+reset+2 +verilator+seed+7

BENCH_SOURCES = $(shell python3 tb/files.py 2>/dev/null)

.PHONY: bench bench-one bench-build bench-files-check vectors vectors-check model-test probe-drain test-probe-drain

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) tb/files.py tb/files.f $(wildcard designs/caribou_bin.json)
	@mkdir -p $(BENCH_DIR)
	python3 tb/files.py > $(BENCH_DIR)/files.f
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module caribou_bin_tb --Mdir $(BENCH_DIR)/obj -o caribou_bin_tb \
	  -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Every case, as sign-off runs them, with +period_ns last
bench: $(BENCH_BIN)
	@start=$$(date +%s); passed=0; failed=0; listed=0; \
	$(foreach name,$(BENCH_CASES),\
	  if tb/run_case.sh $(name) $(BENCH_DIR)/$(name).log $(BENCH_BIN) +test=$(name) \
	       $(BENCH_ARGS_$(name)) +period_ns=$(BENCH_PERIOD_NS); \
	  then passed=$$((passed + 1)); \
	  elif grep -q "^caribou_bin:bench:run/test=$(name)" signoff/pending; then listed=$$((listed + 1)); echo "      $(name) is a listed miss in signoff/pending"; \
	  else failed=$$((failed + 1)); fi;) \
	seconds=$$(( $$(date +%s) - start )); \
	echo "all cases took $$seconds s, budget $(BENCH_BUDGET_S) s"; \
	if [ $$seconds -gt $(BENCH_BUDGET_S) ]; then echo "over the time budget"; fi; \
	echo "$$listed listed misses"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "give TEST=NAME"; exit 1; }
	@tb/run_case.sh $(TEST) $(BENCH_DIR)/$(TEST).log $(BENCH_BIN) +test=$(TEST) \
	  $(BENCH_ARGS_$(TEST)) +period_ns=$(BENCH_PERIOD_NS)

# Drain rate on bins with one entry a group, kept out of the bench. The case replays the
# DRAIN_VECTORS case with refetch_ready high outside its fills, and DRAIN_ARGS adds
# plusargs such as +drain_goal=N.
DRAIN_VECTORS ?= backpressure
BENCH_ARGS_drain_sparse = +vectors=$(DRAIN_VECTORS) $(DRAIN_ARGS)

probe-drain: $(BENCH_BIN)
	@echo "drain_sparse on the $(DRAIN_VECTORS) vectors"
	@tb/run_case.sh drain_sparse $(BENCH_DIR)/drain_sparse.log $(BENCH_BIN) +test=drain_sparse \
	  $(BENCH_ARGS_drain_sparse) +period_ns=$(BENCH_PERIOD_NS); \
	status=$$?; \
	grep -h '^sparse window\|^FIGURE drain_sparse' $(BENCH_DIR)/drain_sparse.log \
	  || echo "no figure in $(BENCH_DIR)/drain_sparse.log"; \
	exit $$status

# The probe in the test command: a miss that signoff/pending lists is reported and passes
test-probe-drain: $(BENCH_BIN)
	@if $(MAKE) --no-print-directory probe-drain; then echo "test-probe-drain: passed"; \
	elif grep -q "^probe_drain_sparse " signoff/pending; then \
	  echo "test-probe-drain: a listed miss in signoff/pending"; \
	else echo "test-probe-drain: failed and not listed"; exit 1; fi

bench-files-check:
	python3 tb/files.py --check

vectors:
	python3 model/gen_cases.py --out tests/cases

# Regenerate into the build folder and compare with the committed vectors
vectors-check:
	@rm -rf $(BENCH_DIR)/vectors && mkdir -p $(BENCH_DIR)/vectors
	python3 model/gen_cases.py --out $(BENCH_DIR)/vectors > /dev/null
	@status=0; \
	for path in $(BENCH_DIR)/vectors/*.hex; do \
	  cmp -s $$path tests/cases/$$(basename $$path) || { echo "differs: tests/cases/$$(basename $$path)"; status=1; }; \
	done; \
	for path in tests/cases/*.stim.hex tests/cases/*.expect.hex; do \
	  test -e $(BENCH_DIR)/vectors/$$(basename $$path) || { echo "not generated: $$path"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "vectors match model/gen_cases.py"

model-test:
	python3 model/caribou_model.py --self-test
