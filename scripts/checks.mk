# Own checks of the routed layouts

.PHONY: check-route check-route-eco test-route-check
check-route: $(addprefix check-route-,$(LAYOUT_LEVELS))
check-route-eco: $(addprefix check-route-eco-,$(LAYOUT_LEVELS))

check-route-%:
	@python3 scripts/check_route.py --level $* --figures $(BUILD)/$*/layout/final.json

# The ECO's figures, with pending rows of their own
define CHECK_ROUTE_ECO_RULE
check-route-eco-$(1):
	@python3 scripts/check_route.py --level $(1) --name $(1)_eco --figures $$(ECO_LAYOUT_$(1))/final.json
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call CHECK_ROUTE_ECO_RULE,$(level))))

# Expect the check to fail on a routed result with violations and negative slack, also where
# the lane's rows waive them under the ECO's name
ROUTE_BAD_CASE := tests/cases/route_bad
test-route-check: scripts/check_route.py
	@echo "test-route-check: bad case"
	@if python3 scripts/check_route.py --level bin_lane --figures $(ROUTE_BAD_CASE)/final.json; then \
	  echo "test-route-check: the bad case passed"; exit 1; fi
	@echo "test-route-check: missing figures"
	@if python3 scripts/check_route.py --level bin_lane --figures $(BUILD)/no_such/final.json; then \
	  echo "test-route-check: a missing file passed"; exit 1; fi
	@echo "test-route-check: bad case with the lane's pending rows"
	@python3 scripts/check_route.py --level bin_lane --figures $(ROUTE_BAD_CASE)/final.json --pending $(ROUTE_BAD_CASE)/pending \
	  || { echo "test-route-check: the rows did not waive the lane's faults"; exit 1; }
	@echo "test-route-check: the same under the ECO's name"
	@if python3 scripts/check_route.py --level bin_lane --name bin_lane_eco --figures $(ROUTE_BAD_CASE)/final.json \
	  --pending $(ROUTE_BAD_CASE)/pending; then echo "test-route-check: the lane's rows waived the ECO's faults"; exit 1; fi
	@echo "test-route-check: 4 passed, 0 failed"

# Add the levels' static drops, from their whole sign-off runs
.PHONY: check-ir-sum check-ir-sum-eco test-ir-sum
check_ir_sum = python3 scripts/check_ir_sum.py --lane $(1)/report.json --top $(2)/report.json

check-ir-sum:
	@$(call check_ir_sum,$(BUILD)/signoff/bin_lane,$(BUILD)/signoff/caribou_bin)

check-ir-sum-eco:
	@$(call check_ir_sum,$(ECO_SIGNOFF_bin_lane),$(ECO_SIGNOFF_caribou_bin))

test-ir-sum: scripts/check_ir_sum.py
	@echo "test-ir-sum: bad case"
	@if python3 scripts/check_ir_sum.py --lane tests/cases/ir_bad/lane.json --top tests/cases/ir_bad/top.json; then \
	  echo "test-ir-sum: the bad case passed"; exit 1; fi
	@echo "test-ir-sum: missing report"
	@if python3 scripts/check_ir_sum.py --lane $(BUILD)/no_such/report.json; then \
	  echo "test-ir-sum: a missing report passed"; exit 1; fi
	@echo "test-ir-sum: 2 passed, 0 failed"

# Each corner's lane view must carry that corner's own clock-to-output delays, before the
# update and after the ECO
.PHONY: check-views check-views-eco test-check-views
check-views:
	@python3 scripts/check_views.py --views $(LAYOUT_VIEWS)

check-views-eco:
	@python3 scripts/check_views.py --views $(ECO_LANE_VIEWS)

VIEWS_TEST := $(BUILD)/views_case
test-check-views: scripts/check_views.py tests/cases/views/make_case.py
	@rm -rf $(VIEWS_TEST)
	@echo "test-check-views: good case"
	@python3 tests/cases/views/make_case.py --out $(VIEWS_TEST)/good
	@python3 scripts/check_views.py --views $(VIEWS_TEST)/good > $(VIEWS_TEST)/good.log 2>&1 \
	  || { cat $(VIEWS_TEST)/good.log; echo "test-check-views: the good case failed"; exit 1; }
	@echo "test-check-views: fast view with the slow delays"
	@python3 tests/cases/views/make_case.py --out $(VIEWS_TEST)/bad --fast-as-slow
	@if python3 scripts/check_views.py --views $(VIEWS_TEST)/bad > $(VIEWS_TEST)/bad.log 2>&1; then \
	  cat $(VIEWS_TEST)/bad.log; echo "test-check-views: the bad case passed"; exit 1; fi
	@grep -q "3 pins whose faster view is not faster" $(VIEWS_TEST)/bad.log \
	  || { cat $(VIEWS_TEST)/bad.log; echo "test-check-views: the bad case failed for another reason"; exit 1; }
	@echo "test-check-views: missing view"
	@rm $(VIEWS_TEST)/good/bin_lane_TT.lib
	@if python3 scripts/check_views.py --views $(VIEWS_TEST)/good > $(VIEWS_TEST)/missing.log 2>&1; then \
	  cat $(VIEWS_TEST)/missing.log; echo "test-check-views: a missing view passed"; exit 1; fi
	@echo "test-check-views: 3 passed, 0 failed"

# The floorplan and scan targets on the ECO's routed DEF, with the updated kit's LEF and, at the
# top, the ECO's lane view
.PHONY: check-floorplan-eco
check-floorplan-eco: $(addprefix check-floorplan-eco-,$(LAYOUT_LEVELS))

CHECK_FLOORPLAN_ECO_LEF_caribou_bin = --lef $(ECO_LANE_VIEWS)/bin_lane.lef

define CHECK_FLOORPLAN_ECO_RULE
check-floorplan-eco-$(1):
	python3 scripts/check_floorplan.py --level $(1) --layout $(BUILD)/$(1)/layout --placed $$(ECO_LAYOUT_$(1))/final.def \
	  --lef-list $(BUILD)/kit_update/lefs $$(CHECK_FLOORPLAN_ECO_LEF_$(1))
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call CHECK_FLOORPLAN_ECO_RULE,$(level))))

# Every own check on the ECO layouts, one after another, and the ECO netlists' proofs
.PHONY: eco-checks test-eco-checks
.NOTPARALLEL: eco-checks
eco-checks: check-floorplan-eco check-route-eco check-views-eco check-ir-sum-eco scan-flush-eco xcheck-eco flat-timing-eco \
            equiv-eco-bin_lane equiv-eco-caribou_bin

# Each post-ECO check must fail, and name the file, when the ECO's files are missing. Its work
# folders move under the missing folder too, so that the test never clears a real result.
ECO_MISSING := $(BUILD)/no_such_eco
ECO_MISSING_TARGETS := $(addprefix check-floorplan-eco-,$(LAYOUT_LEVELS)) $(addprefix check-route-eco-,$(LAYOUT_LEVELS)) check-views-eco \
  check-ir-sum-eco $(addprefix scan-flush-eco-,$(LAYOUT_LEVELS)) xcheck-eco flat-timing-eco \
  $(addprefix final-ends-eco-,$(LAYOUT_LEVELS)) $(addprefix compare-timing-eco-,$(LAYOUT_LEVELS))
ECO_MISSING_PATHS := ECO_LAYOUT_bin_lane=$(ECO_MISSING)/bin_lane ECO_LAYOUT_caribou_bin=$(ECO_MISSING)/caribou_bin \
  ECO_LANE_VIEWS=$(ECO_MISSING)/views ECO_SIGNOFF_bin_lane=$(ECO_MISSING)/signoff_bin_lane \
  ECO_SIGNOFF_caribou_bin=$(ECO_MISSING)/signoff_caribou_bin ECO_CHECKS_ROOT=$(ECO_MISSING)/checks
ECO_MISSING_MESSAGE := no_such_eco/.* is missing|(missing|no (lane |top )?netlist|No such file).*no_such_eco/
test-eco-checks:
	@mkdir -p $(BUILD)
	@for target in $(ECO_MISSING_TARGETS); do \
	  echo "test-eco-checks: $$target without the ECO's files"; \
	  if $(MAKE) --no-print-directory $$target $(ECO_MISSING_PATHS) > $(BUILD)/eco_missing.log 2>&1; then \
	    cat $(BUILD)/eco_missing.log; echo "test-eco-checks: $$target passed"; exit 1; fi; \
	  grep -E "$(ECO_MISSING_MESSAGE)" $(BUILD)/eco_missing.log | head -1; \
	  grep -qE "$(ECO_MISSING_MESSAGE)" $(BUILD)/eco_missing.log \
	    || { tail -20 $(BUILD)/eco_missing.log; echo "test-eco-checks: $$target did not name a missing ECO file"; exit 1; }; \
	done
	@echo "test-eco-checks: $(words $(ECO_MISSING_TARGETS)) passed, 0 failed"

# Rebuild both levels to GDS, sign each off whole, lane first, and run the own checks. Then
# build the kit update, run both ECOs, sign them off whole, lane first, and check them too.
# Outside CI: a whole sign-off run takes about 35 minutes on the lane and 105 on the top.
# Sign-off runs one at a time, and the next layout, the ECOs or the own checks are built
# beside it. A run with a build beside it gets six jobs, so that the build's eight threads
# and the run fit the cores.
SIGNOFF_JOBS ?= 8
SIGNOFF_JOBS_BESIDE ?= 6
SIGNOFF_LOGS := $(BUILD)/signoff_make

# Run a sign-off configuration while make builds the given targets beside it, and fail if either fails
define signoff_beside
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(1) beside make $(2)"
	@$(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(3).log 2>&1 & build=$$!; \
	signoff run signoff/$(1).toml --record -j $(SIGNOFF_JOBS_BESIDE); status=$$?; \
	if ! wait $$build; then tail -30 $(SIGNOFF_LOGS)/$(3).log; echo "signoff: make $(2) failed"; exit 1; fi; \
	echo "signoff: make $(2) done, log in $(SIGNOFF_LOGS)/$(3).log"; \
	exit $$status
endef

.PHONY: signoff
signoff:
	$(MAKE) route-bin_lane views
	$(call signoff_beside,bin_lane,route-caribou_bin,route_caribou_bin)
	$(call signoff_beside,caribou_bin,kit-update eco-bin_lane eco-caribou_bin,eco)
	$(call signoff_beside,bin_lane_eco,check-floorplan check-route check-views check-ir-sum scan-flush xcheck flat-timing equiv,checks)
	signoff run signoff/caribou_bin_eco.toml --record -j $(SIGNOFF_JOBS)
	$(MAKE) eco-checks

# Set the flow's final endpoint slacks beside those of the level's last sign-off run
# The run must have read the same final.def. Run make final-ends first.
.PHONY: compare-timing test-compare-timing
compare-timing: $(addprefix compare-timing-,$(LAYOUT_LEVELS))

compare-timing-%:
	@python3 scripts/compare_timing.py --level $* --flow $(BUILD)/$*/layout/reports --signoff $(BUILD)/signoff/$* \
	  --def $(BUILD)/$*/layout/final.def --summary $(BUILD)/$*/layout/reports/compare_summary.csv \
	  --endpoints $(BUILD)/$*/layout/reports/compare_endpoints.csv

# The same on the ECO layouts, against the ECO's whole sign-off runs. Each run must have read the
# same final.def, the Liberty that the flow read and, at the top, the same lane views, under the
# names that signoff/<level>_eco.toml gives them. Run make final-ends-eco first.
COMPARE_ECO_VIEWS_caribou_bin = --input build/bin_lane/eco/views/ $(ECO_LANE_VIEWS)

.PHONY: compare-timing-eco
compare-timing-eco: $(addprefix compare-timing-eco-,$(LAYOUT_LEVELS))

$(addprefix compare-timing-eco-,$(LAYOUT_LEVELS)): compare-timing-eco-%:
	@python3 scripts/compare_timing.py --level $* --flow $(ECO_REPORTS_$*) --signoff $(ECO_SIGNOFF_$*) \
	  --def $(ECO_LAYOUT_$*)/final.def --def-name build/$*/eco/final.def \
	  --input build/kit_update/lib_eco/ $(ECO_LIBERTY) $(COMPARE_ECO_VIEWS_$*) \
	  --summary $(ECO_REPORTS_$*)/compare_summary.csv --endpoints $(ECO_REPORTS_$*)/compare_endpoints.csv

# Expect the comparison to find the hand-made difference, and to fail on bad or missing reports, on
# another layout and on an altered view
COMPARE_CASE := tests/cases/compare
COMPARE_ARGS := --level case --modes func --corners SS --count 2
COMPARE_ECO_CASE := --def $(COMPARE_CASE)/eco/final.def --def-name build/case/eco/final.def
test-compare-timing: scripts/compare_timing.py
	@mkdir -p $(BUILD)
	@echo "test-compare-timing: good case"
	@python3 scripts/compare_timing.py $(COMPARE_ARGS) --flow $(COMPARE_CASE)/flow_good --signoff $(COMPARE_CASE)/signoff \
	  > $(BUILD)/compare_case.log 2>&1 || { cat $(BUILD)/compare_case.log; echo "test-compare-timing: the good case failed"; exit 1; }
	@cat $(BUILD)/compare_case.log
	@grep -q "largest difference -4.0 ps at u_b/D" $(BUILD)/compare_case.log \
	  || { echo "test-compare-timing: missed the 4.0 ps difference at u_b/D"; exit 1; }
	@for case in "flow_bad signoff unparsed line" "flow_good signoff_cut cut short" "flow_good absent missing"; do \
	  set -- $$case; \
	  echo "test-compare-timing: $$1 against $$2"; \
	  if python3 scripts/compare_timing.py $(COMPARE_ARGS) --flow $(COMPARE_CASE)/$$1 --signoff $(COMPARE_CASE)/$$2 \
	    > $(BUILD)/compare_case.log 2>&1; then \
	    cat $(BUILD)/compare_case.log; echo "test-compare-timing: $$1 against $$2 passed"; exit 1; fi; \
	  cat $(BUILD)/compare_case.log; \
	  shift 2; grep -q "FAIL .*$$*" $(BUILD)/compare_case.log || { echo "test-compare-timing: no '$$*' in the message"; exit 1; }; \
	done
	@echo "test-compare-timing: another layout"
	@if python3 scripts/compare_timing.py $(COMPARE_ARGS) --flow $(COMPARE_CASE)/flow_good --signoff $(COMPARE_CASE)/signoff \
	  --def $(COMPARE_CASE)/README > $(BUILD)/compare_case.log 2>&1; then \
	  echo "test-compare-timing: a run of another layout passed"; exit 1; fi
	@cat $(BUILD)/compare_case.log
	@grep -q "is not the layout" $(BUILD)/compare_case.log || { echo "test-compare-timing: no layout message"; exit 1; }
	@echo "test-compare-timing: ECO layout and views under sign-off's names"
	@python3 scripts/compare_timing.py $(COMPARE_ARGS) --flow $(COMPARE_CASE)/flow_good --signoff $(COMPARE_CASE)/signoff \
	  $(COMPARE_ECO_CASE) --input build/case/eco/views/ $(COMPARE_CASE)/eco/views > $(BUILD)/compare_case.log 2>&1 \
	  || { cat $(BUILD)/compare_case.log; echo "test-compare-timing: the ECO case failed"; exit 1; }
	@cat $(BUILD)/compare_case.log
	@grep -q "sign-off read the same build/case/eco/views/ (1 file in" $(BUILD)/compare_case.log \
	  || { echo "test-compare-timing: the views were not held to sign-off's"; exit 1; }
	@echo "test-compare-timing: altered ECO view"
	@rm -rf $(BUILD)/compare_views && cp -r $(COMPARE_CASE)/eco/views $(BUILD)/compare_views
	@echo "cell_rise 1.0 ;" >> $(BUILD)/compare_views/case_SS.lib
	@if python3 scripts/compare_timing.py $(COMPARE_ARGS) --flow $(COMPARE_CASE)/flow_good --signoff $(COMPARE_CASE)/signoff \
	  $(COMPARE_ECO_CASE) --input build/case/eco/views/ $(BUILD)/compare_views > $(BUILD)/compare_case.log 2>&1; then \
	  cat $(BUILD)/compare_case.log; echo "test-compare-timing: an altered view passed"; exit 1; fi
	@cat $(BUILD)/compare_case.log
	@grep -q "is not the build/case/eco/views/case_SS.lib" $(BUILD)/compare_case.log \
	  || { echo "test-compare-timing: the altered view was not named"; exit 1; }
	@echo "test-compare-timing: 7 passed, 0 failed"

# The census must fail on an instance of no kind, and on a missing listing
test-count-placed: scripts/count_placed.py
	@mkdir -p $(BUILD)
	@echo "test-count-placed: bad case"
	@python3 scripts/count_placed.py --level caribou_bin --netlist tests/cases/census_bad/synth.v \
	  --listing tests/cases/census_bad/6_1_global_route.tsv > $(BUILD)/census_bad.log 2>&1; status=$$?; \
	  cat $(BUILD)/census_bad.log; \
	  test $$status -eq 1 || { echo "test-count-placed: exit $$status, not 1"; exit 1; }; \
	  grep -q "^  spare_gate7 " $(BUILD)/census_bad.log || { echo "test-count-placed: spare_gate7 not named"; exit 1; }
	@echo "test-count-placed: missing listing"
	@if python3 scripts/count_placed.py --level caribou_bin --netlist tests/cases/census_bad/synth.v \
	  --listing tests/cases/census_bad/absent.tsv; then echo "test-count-placed: a missing listing passed"; exit 1; fi
	@echo "test-count-placed: 2 passed, 0 failed"

# Time each level's signed-off layout with sign-off's parasitics, and group the ends within
# 25 ps by launching Vt and wire layer
NEAR_SIGNOFF = $(BUILD)/signoff/$(1)
NEAR_RUNS := func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold

.PHONY: near-critical
near-critical: near-critical-bin_lane near-critical-caribou_bin

near-critical-%:
	@mkdir -p $(BUILD)/$*/near_critical
	@for run in $(NEAR_RUNS); do \
	  IFS=: read mode corner check <<< "$$run"; \
	  echo "near-critical: $* $$mode $$check at $$corner"; \
	  KIT_TCL=$(LAYOUT_KIT)/kit.tcl BUILD_DIR=$(BUILD) NEAR_LEVEL=$* NEAR_CORNER=$$corner NEAR_CHECK=$$check \
	    NEAR_WINDOW=30 NEAR_ODB=$(call NEAR_SIGNOFF,$*)/layout/final.odb \
	    NEAR_SPEF=$(call NEAR_SIGNOFF,$*)/parasitics/$$corner.spef NEAR_SDC=constraints/$*.$$mode.sdc \
	    NEAR_LISTING=$(BUILD)/$*/near_critical/$${mode}_$$check.tsv \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/near_critical.tcl \
	    > $(BUILD)/$*/near_critical/$${mode}_$$check.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/near_critical/$${mode}_$$check.log; exit 1; }; \
	done
	@python3 scripts/near_critical.py --level $* --def $(call NEAR_SIGNOFF,$*)/layout/final.def \
	  $(foreach run,$(NEAR_RUNS),--run $(word 1,$(subst :, ,$(run))) $(word 3,$(subst :, ,$(run))) \
	    $(BUILD)/$*/near_critical/$(word 1,$(subst :, ,$(run)))_$(word 3,$(subst :, ,$(run))).tsv \
	    $(call NEAR_SIGNOFF,$*)/timing/$(word 1,$(subst :, ,$(run)))/$(word 2,$(subst :, ,$(run)))/sta.tsv)

# Compare the netlists, stage DEFs, figures, GDS and lane views of this build with another, such as a
# rebuild; ECO=1 adds the kit-update ECO's files of both levels
.PHONY: compare-builds test-compare-builds
compare-builds: scripts/compare_builds.py
	@test -n "$(OTHER)" || { echo "compare-builds: give the other build folder as OTHER=DIR"; exit 1; }
	@python3 scripts/compare_builds.py --build $(BUILD) --other $(OTHER) $(if $(filter 1,$(ECO)),--eco)

# Expect the comparison to pass on equal builds whose run times differ, and to fail on an altered
# DEF, on a missing one and, with the ECO's files, on an altered ECO view
COMPARE_TEST_DIR := $(BUILD)/compare_test
test-compare-builds: scripts/compare_builds.py
	@rm -rf $(COMPARE_TEST_DIR)
	@for name in $$(python3 scripts/compare_builds.py --list --eco); do \
	  mkdir -p $(COMPARE_TEST_DIR)/build/$$(dirname $$name); \
	  case $$name in \
	    *.json) echo "{\"stage\": \"$$(basename $$name .json)\", \"cells\": 10, \"elapsed_s\": 3}" ;; \
	    *) echo "DESIGN $$name ;" ;; \
	  esac > $(COMPARE_TEST_DIR)/build/$$name; \
	done
	@cp -r $(COMPARE_TEST_DIR)/build $(COMPARE_TEST_DIR)/other
	@sed -i 's/"elapsed_s": 3/"elapsed_s": 4/' $(COMPARE_TEST_DIR)/other/caribou_bin/layout/final.json
	@echo "test-compare-builds: equal builds"
	@python3 scripts/compare_builds.py --eco --build $(COMPARE_TEST_DIR)/build --other $(COMPARE_TEST_DIR)/other \
	  > $(COMPARE_TEST_DIR)/same.log 2>&1 || { cat $(COMPARE_TEST_DIR)/same.log; echo "test-compare-builds: equal builds failed"; exit 1; }
	@echo "test-compare-builds: altered DEF"
	@echo "- eco_slew_1 BUFx3_ASAP7_75t_R ;" >> $(COMPARE_TEST_DIR)/other/caribou_bin/layout/5_cts.def
	@if python3 scripts/compare_builds.py --build $(COMPARE_TEST_DIR)/build --other $(COMPARE_TEST_DIR)/other \
	  > $(COMPARE_TEST_DIR)/altered.log 2>&1; then cat $(COMPARE_TEST_DIR)/altered.log; \
	  echo "test-compare-builds: an altered DEF passed"; exit 1; fi
	@grep -q "layout/5_cts.def .* DIFFERS$$" $(COMPARE_TEST_DIR)/altered.log \
	  || { cat $(COMPARE_TEST_DIR)/altered.log; echo "test-compare-builds: the altered DEF was not named"; exit 1; }
	@echo "test-compare-builds: missing DEF"
	@cp $(COMPARE_TEST_DIR)/build/caribou_bin/layout/5_cts.def $(COMPARE_TEST_DIR)/other/caribou_bin/layout/5_cts.def
	@rm $(COMPARE_TEST_DIR)/other/bin_lane/layout/final.def
	@if python3 scripts/compare_builds.py --build $(COMPARE_TEST_DIR)/build --other $(COMPARE_TEST_DIR)/other \
	  > $(COMPARE_TEST_DIR)/missing.log 2>&1; then cat $(COMPARE_TEST_DIR)/missing.log; \
	  echo "test-compare-builds: a missing DEF passed"; exit 1; fi
	@grep -q "layout/final.def .* MISSING$$" $(COMPARE_TEST_DIR)/missing.log \
	  || { cat $(COMPARE_TEST_DIR)/missing.log; echo "test-compare-builds: the missing DEF was not named"; exit 1; }
	@echo "test-compare-builds: altered ECO view"
	@cp $(COMPARE_TEST_DIR)/build/bin_lane/layout/final.def $(COMPARE_TEST_DIR)/other/bin_lane/layout/final.def
	@echo "cell_rise 1.0 ;" >> $(COMPARE_TEST_DIR)/other/bin_lane/eco/views/bin_lane_FF.lib
	@if python3 scripts/compare_builds.py --eco --build $(COMPARE_TEST_DIR)/build --other $(COMPARE_TEST_DIR)/other \
	  > $(COMPARE_TEST_DIR)/view.log 2>&1; then cat $(COMPARE_TEST_DIR)/view.log; \
	  echo "test-compare-builds: an altered ECO view passed"; exit 1; fi
	@grep -q "eco/views/bin_lane_FF.lib .* DIFFERS$$" $(COMPARE_TEST_DIR)/view.log \
	  || { cat $(COMPARE_TEST_DIR)/view.log; echo "test-compare-builds: the altered ECO view was not named"; exit 1; }
	@echo "test-compare-builds: 4 passed, 0 failed"
