# Own checks of the routed layouts

.PHONY: check-route test-route-check
check-route: $(addprefix check-route-,$(LAYOUT_LEVELS))

check-route-%:
	@python3 scripts/check_route.py --level $* --figures $(BUILD)/$*/layout/final.json

# Expect the check to fail on a routed result with violations and negative slack
test-route-check: scripts/check_route.py
	@echo "test-route-check: bad case"
	@if python3 scripts/check_route.py --level bin_lane --figures tests/cases/route_bad/final.json; then \
	  echo "test-route-check: the bad case passed"; exit 1; fi
	@echo "test-route-check: missing figures"
	@if python3 scripts/check_route.py --level bin_lane --figures $(BUILD)/no_such/final.json; then \
	  echo "test-route-check: a missing file passed"; exit 1; fi
	@echo "test-route-check: 2 passed, 0 failed"

# Add the levels' static drops, from their whole sign-off runs
.PHONY: check-ir-sum test-ir-sum
check-ir-sum:
	@python3 scripts/check_ir_sum.py

test-ir-sum: scripts/check_ir_sum.py
	@echo "test-ir-sum: bad case"
	@if python3 scripts/check_ir_sum.py --lane tests/cases/ir_bad/lane.json --top tests/cases/ir_bad/top.json; then \
	  echo "test-ir-sum: the bad case passed"; exit 1; fi
	@echo "test-ir-sum: missing report"
	@if python3 scripts/check_ir_sum.py --lane $(BUILD)/no_such/report.json; then \
	  echo "test-ir-sum: a missing report passed"; exit 1; fi
	@echo "test-ir-sum: 2 passed, 0 failed"

# Rebuild every level to GDS, sign each off whole, lane first, and run the own checks
# Outside CI: the two sign-off runs take about 30 and 45 minutes.
.PHONY: signoff
signoff:
	$(MAKE) route
	signoff run signoff/bin_lane.toml -j 4
	signoff run signoff/caribou_bin.toml -j 4
	$(MAKE) check-floorplan check-route check-ir-sum scan-flush xcheck flat-timing equiv
