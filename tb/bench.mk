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

.PHONY: bench bench-one bench-build bench-files-check vectors vectors-check model-test probe-drain test-probe-drain \
        probe-drain-groups test-drain-groups test-drain-returns

bench-build: $(BENCH_BIN)

BENCH_VERILATE = verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module caribou_bin_tb -o caribou_bin_tb

# The bench binds the drain taps, which sign-off's build of the same sources leaves out,
# since its bench must not reach inside the design
$(BENCH_BIN): $(BENCH_SOURCES) tb/drain_taps.sv tb/files.py tb/files.f $(wildcard designs/caribou_bin.json)
	@mkdir -p $(BENCH_DIR)
	{ python3 tb/files.py && echo tb/drain_taps.sv; } > $(BENCH_DIR)/files.f
	$(BENCH_VERILATE) --Mdir $(BENCH_DIR)/obj -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Every case, as sign-off runs them, with the return checks and +period_ns last
bench: $(BENCH_BIN)
	@start=$$(date +%s); passed=0; failed=0; listed=0; \
	$(foreach name,$(BENCH_CASES),\
	  if tb/run_case.sh $(name) $(BENCH_DIR)/$(name).log $(BENCH_BIN) +test=$(name) \
	       $(BENCH_ARGS_$(name)) +check_returns +period_ns=$(BENCH_PERIOD_NS); \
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
	  $(BENCH_ARGS_$(TEST)) +check_returns +period_ns=$(BENCH_PERIOD_NS)

# One return a raster cycle, directed: an empty group of lane 0 waits behind a group of 32
# whose last table read is held under refetch_ready low
test-drain-returns: $(BENCH_BIN)
	@echo "test-drain-returns: empty groups behind a held group of 32"
	@tb/run_case.sh drain_returns $(BENCH_DIR)/drain_returns.log $(BENCH_BIN) +test=drain_returns \
	  +period_ns=$(BENCH_PERIOD_NS); status=$$?; \
	grep '^drain_returns:\|^returned counts:\|refetch_ready high\|captured at\|count reads' $(BENCH_DIR)/drain_returns.log; \
	exit $$status

# Drain rate on sparse bins, kept out of the bench. Each case holds exactly one to four
# entries in every bin of a group, with batches rotating over the lanes or from lane 0
# alone, and is replayed with refetch_ready high outside its fill.
DRAIN_CASES := $(foreach runs,1 2 3 4,sparse$(runs)_rotate sparse$(runs)_one_lane)
DRAIN_GOAL ?= 1900
PROBE_DIR := $(BENCH_DIR)/probe
PROBE_BIN := $(PROBE_DIR)/obj/caribou_bin_tb

# The probe's own build binds the lane taps into the testbench too
$(PROBE_BIN): $(BENCH_SOURCES) tb/lane_taps.sv tb/drain_taps.sv tb/files.py tb/files.f $(wildcard designs/caribou_bin.json)
	@mkdir -p $(PROBE_DIR)
	{ python3 tb/files.py && echo tb/lane_taps.sv && echo tb/drain_taps.sv; } > $(PROBE_DIR)/files.f
	$(BENCH_VERILATE) --Mdir $(PROBE_DIR)/obj -f $(PROBE_DIR)/files.f > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(PROBE_DIR)/build.log; exit 1; }

probe-drain: $(PROBE_BIN)
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain.sh $(PROBE_BIN) $(PROBE_DIR) $(DRAIN_GOAL) $(DRAIN_CASES)

# The probe in the test command. It must refuse a window in which the drain waits for
# groups and a goal above two primitives a cycle, and a miss that signoff/pending lists
# is reported and passes.
test-probe-drain: $(PROBE_BIN)
	@echo "test-probe-drain: starved vectors"
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain.sh $(PROBE_BIN) $(PROBE_DIR) $(DRAIN_GOAL) sparse_starved; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'the drain may have waited' $(PROBE_DIR)/drain_sparse.sparse_starved.log; then \
	  echo "test-probe-drain: the starved vectors were not refused"; exit 1; fi
	@echo "test-probe-drain: goal of 2001"
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain.sh $(PROBE_BIN) $(PROBE_DIR) 2001 sparse4_rotate; status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-probe-drain: a goal above two a cycle was not missed"; exit 1; fi
	@echo "test-probe-drain: the sparse cases"
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain.sh $(PROBE_BIN) $(PROBE_DIR) $(DRAIN_GOAL) $(DRAIN_CASES); status=$$?; \
	if [ $$status -eq 0 ]; then echo "test-probe-drain: passed"; \
	elif [ $$status -eq 1 ] && grep -q "^probe_drain_sparse " signoff/pending; then \
	  echo "test-probe-drain: a listed miss in signoff/pending"; \
	else echo "test-probe-drain: failed and not listed"; exit 1; fi

# Drain rate over full and empty groups. Each stream is held back at the start and then
# drained, and each has its own expected figure. The last four streams give a window of
# 200 raster cycles after the colon, because lane 0 holds fewer groups ahead when two or
# three empty groups follow each of them. The others use the testbench's 400.
DRAIN_GROUPS := groups_runs4=1900 groups_runs8=1900 groups_runs1=493 groups_runs2=986 \
                groups_zero_area=1900 groups_culled=1900 groups_one_empty=1900 groups_two_empty=1900 \
                groups_header_only=1900 groups_16_over_2x2=1900 groups_4_over_4x4=1900 \
                groups_three_empty=1900:200 groups_three_header_only=1900:200 \
                groups_4x4_two_empty=1900:200 groups_4x4_three_empty=1900:200

probe-drain-groups: $(PROBE_BIN)
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain_groups.sh $(PROBE_BIN) $(PROBE_DIR) $(DRAIN_GROUPS)

# The streams in the test command. The window check must refuse starved groups over
# either window length, and an expected figure above two primitives a cycle must be
# missed. Any stream short of its expected figure fails the target.
test-drain-groups: $(PROBE_BIN)
	@echo "test-drain-groups: starved groups"
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain_groups.sh $(PROBE_BIN) $(PROBE_DIR) groups_starved=1900; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'the drain may have waited' $(PROBE_DIR)/drain_groups.groups_starved.log; then \
	  echo "test-drain-groups: the starved groups were not refused"; exit 1; fi
	@echo "test-drain-groups: starved groups over 200 raster cycles"
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain_groups.sh $(PROBE_BIN) $(PROBE_DIR) groups_starved=1900:200; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'the drain may have waited' $(PROBE_DIR)/drain_groups.groups_starved.log; then \
	  echo "test-drain-groups: the starved groups were not refused over 200 raster cycles"; exit 1; fi
	@echo "test-drain-groups: expected figure of 2001"
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain_groups.sh $(PROBE_BIN) $(PROBE_DIR) groups_runs4=2001; status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-drain-groups: a figure above two a cycle was not missed"; exit 1; fi
	@echo "test-drain-groups: the streams"
	@PERIOD_NS=$(BENCH_PERIOD_NS) tb/probe_drain_groups.sh $(PROBE_BIN) $(PROBE_DIR) $(DRAIN_GROUPS); status=$$?; \
	if [ $$status -eq 0 ]; then echo "test-drain-groups: passed"; \
	elif [ $$status -eq 1 ]; then echo "test-drain-groups: failed, some stream is short of its expected figure"; exit 1; \
	else echo "test-drain-groups: failed"; exit 1; fi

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
