# Kit update

KIT_UPDATE_BASE := $(BUILD)/kit
KIT_UPDATE := $(BUILD)/kit_update

.PHONY: kit-update check-kit-update test-kit-update
kit-update: $(KIT_UPDATE)/stamp

$(KIT_UPDATE)/stamp: flow/kit_update.py flow/kit.py scripts/count_cells.py
	python3 flow/kit_update.py --out $(KIT_UPDATE)

check-kit-update: $(KIT_UPDATE_BASE)/stamp $(KIT_UPDATE)/stamp scripts/check_kit_update.py
	python3 scripts/check_kit_update.py --old $(KIT_UPDATE_BASE) --new $(KIT_UPDATE)

# The check must pass on the update, fail on a wrongly scaled copy of it, and fail on a missing one
KIT_UPDATE_BAD := $(BUILD)/kit_update_bad
KIT_UPDATE_BAD_FAULTS := "FAIL setRC layer M2: resistance" "FAIL rules M3" "FAIL rules M8" "FAIL banned list" \
  "FAIL kit_dont_use" "FAIL ECO Liberty SS"
test-kit-update: $(KIT_UPDATE_BASE)/stamp $(KIT_UPDATE)/stamp scripts/check_kit_update.py tests/kit_update/spoil.py
	@echo "test-kit-update: good case"
	@python3 scripts/check_kit_update.py --old $(KIT_UPDATE_BASE) --new $(KIT_UPDATE) > $(BUILD)/kit_update_good.log 2>&1 \
	  || { cat $(BUILD)/kit_update_good.log; echo "test-kit-update: the update failed its check"; exit 1; }
	@tail -1 $(BUILD)/kit_update_good.log
	@echo "test-kit-update: bad case"
	@python3 tests/kit_update/spoil.py --good $(KIT_UPDATE) --out $(KIT_UPDATE_BAD)
	@python3 scripts/check_kit_update.py --old $(KIT_UPDATE_BASE) --new $(KIT_UPDATE_BAD) \
	  > $(BUILD)/kit_update_bad.log 2>&1; status=$$?; grep -E "^(FAIL|check_kit_update)" $(BUILD)/kit_update_bad.log; \
	  test $$status -eq 1 || { echo "test-kit-update: exit $$status, not 1"; exit 1; }; \
	  for fault in $(KIT_UPDATE_BAD_FAULTS); do \
	    grep -q "^$$fault" $(BUILD)/kit_update_bad.log || { echo "test-kit-update: missed '$$fault'"; exit 1; }; \
	  done
	@test "$$(grep -c '^FAIL' $(BUILD)/kit_update_bad.log)" -eq 6 \
	  || { echo "test-kit-update: the bad case failed other checks too"; exit 1; }
	@echo "test-kit-update: missing input"
	@if python3 scripts/check_kit_update.py --old $(KIT_UPDATE_BASE) --new $(BUILD)/no_such_kit; then \
	  echo "test-kit-update: a missing update passed"; exit 1; fi
	@echo "test-kit-update: 3 passed, 0 failed"
