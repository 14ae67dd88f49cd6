# Integration handoff

.PHONY: pin-map test-pin-map

# Pin map of the integration notes, from the top's routed DEF and the lane's abstract
PIN_MAP := doc/integration_pins.rst
PIN_MAP_TOP ?= $(BUILD)/caribou_bin/layout/final.def
PIN_MAP_LANE ?= $(BUILD)/bin_lane/views/bin_lane.lef

pin-map: scripts/pin_map.py
	@python3 scripts/pin_map.py --out $(PIN_MAP) --instances-of bin_lane \
	  --level "Top (caribou_bin)" def $(PIN_MAP_TOP) --source-name $(patsubst $(BUILD)/%,build/%,$(PIN_MAP_TOP)) \
	  --level "Lane (bin_lane) as the top sees it" lef $(PIN_MAP_LANE) --source-name $(patsubst $(BUILD)/%,build/%,$(PIN_MAP_LANE))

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
