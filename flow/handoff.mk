# Integration handoff

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS ?= bin_lane caribou_bin

.PHONY: handoff test-handoff pin-map test-pin-map

# Collect both levels as they stand, rebuilding nothing
# Every missing or mismatched item is listed, and any one fails the target and removes an earlier handoff.
handoff: scripts/handoff.py
	@python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF_DIR) $(addprefix --level ,$(HANDOFF_LEVELS))

# The handoff must pass on a complete small build, and fail on a missing top ECO database,
# on a GDS that sign-off did not read and on an ECO built from the installed kit
HANDOFF_TEST := $(BUILD)/handoff_test
handoff_case = rm -rf $(HANDOFF_TEST)/build && python3 tests/handoff/make_case.py --out $(HANDOFF_TEST)/build > /dev/null
handoff_run = python3 scripts/handoff.py --build $(HANDOFF_TEST)/build --out $(HANDOFF_TEST)/handoff > $(HANDOFF_TEST)/$(1).log 2>&1

test-handoff: scripts/handoff.py tests/handoff/make_case.py
	@mkdir -p $(HANDOFF_TEST)
	@echo "test-handoff: complete build"
	@$(handoff_case)
	@$(call handoff_run,good) || { cat $(HANDOFF_TEST)/good.log; echo "test-handoff: the complete build failed"; exit 1; }
	@tail -1 $(HANDOFF_TEST)/good.log
	@cd $(HANDOFF_TEST)/handoff && sha256sum --quiet -c SHA256SUMS || { echo "test-handoff: SHA256SUMS does not hold"; exit 1; }
	@test "$$(grep -c "SPEF is sign-off's extraction\|SPEF is the ECO's one" $(HANDOFF_TEST)/handoff/manifest.json)" -eq 2 \
	  || { echo "test-handoff: the manifest does not say where each level's SPEF came from"; exit 1; }
	@! test -e $(HANDOFF_TEST)/handoff/bin_lane/signoff/pre_eco/ir/VDD.log || { echo "test-handoff: took a log"; exit 1; }
	@for case in "rm caribou_bin/eco/final.odb|missing: caribou_bin post_eco database: .*caribou_bin/eco/final.odb" \
	             "sed -i s/layout/other/ bin_lane/layout/final.gds|differs: .*bin_lane/layout/final.gds" \
	             "sed -i s/kit_update/kit/ bin_lane/eco/final.sum|no kit: .*bin_lane/eco/final.sum"; do \
	  IFS='|' read change message <<< "$$case"; \
	  echo "test-handoff: $$change"; \
	  $(handoff_case) && (cd $(HANDOFF_TEST)/build && $$change) || exit 1; \
	  if $(call handoff_run,bad); then cat $(HANDOFF_TEST)/bad.log; echo "test-handoff: the handoff passed"; exit 1; fi; \
	  grep "^handoff: \(missing\|differs\|no kit\|FAILED\|removed\)" $(HANDOFF_TEST)/bad.log; \
	  grep -q "^handoff: $$message" $(HANDOFF_TEST)/bad.log || { echo "test-handoff: no '$$message'"; exit 1; }; \
	  ! test -e $(HANDOFF_TEST)/handoff || { echo "test-handoff: a handoff was left"; exit 1; }; \
	done
	@echo "test-handoff: 4 passed, 0 failed"

# Pin map of the integration notes, from the top's routed DEF and the lane's abstract
# Either level can be read from a DEF or a LEF, such as the top's LEF after the ECO.
PIN_MAP := doc/integration_pins.rst
PIN_MAP_TOP ?= $(BUILD)/caribou_bin/layout/final.def
PIN_MAP_LANE ?= $(BUILD)/bin_lane/views/bin_lane.lef
pin_map_kind = $(if $(filter %.lef,$(1)),lef,def)
pin_map_name = $(patsubst $(BUILD)/%,build/%,$(1))

pin-map: scripts/pin_map.py
	@python3 scripts/pin_map.py --out $(PIN_MAP) --instances-of bin_lane \
	  --level "Top (caribou_bin)" $(call pin_map_kind,$(PIN_MAP_TOP)) $(PIN_MAP_TOP) \
	  --source-name $(call pin_map_name,$(PIN_MAP_TOP)) \
	  --level "Lane (bin_lane) as the top sees it" $(call pin_map_kind,$(PIN_MAP_LANE)) $(PIN_MAP_LANE) \
	  --source-name $(call pin_map_name,$(PIN_MAP_LANE))

# The pin map must read the small case, and fail on a pin shape cut short and on a missing file
PIN_MAP_CASE := tests/cases/pin_map
test-pin-map: scripts/pin_map.py
	@mkdir -p $(BUILD)
	@echo "test-pin-map: good case"
	@python3 scripts/pin_map.py --level Case def $(PIN_MAP_CASE)/good.def --out $(BUILD)/pin_map_case.rst \
	  || { echo "test-pin-map: the good case failed"; exit 1; }
	@grep -q "^north  data\[1:0\]  in   M5     2 " $(BUILD)/pin_map_case.rst || { echo "test-pin-map: no row for data[1:0]"; exit 1; }
	@for name in bad absent; do \
	  echo "test-pin-map: $$name case"; \
	  if python3 scripts/pin_map.py --level Case def $(PIN_MAP_CASE)/$$name.def --out $(BUILD)/pin_map_case.rst; then \
	    echo "test-pin-map: the $$name case passed"; exit 1; fi; \
	done
	@echo "test-pin-map: 3 passed, 0 failed"
