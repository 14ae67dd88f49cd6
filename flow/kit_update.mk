# Kit update

KIT_UPDATE_BASE := $(BUILD)/kit
KIT_UPDATE := $(BUILD)/kit_update

.PHONY: kit-update
kit-update: $(KIT_UPDATE)/stamp

$(KIT_UPDATE)/stamp: flow/kit_update.py flow/kit.py scripts/count_cells.py
	python3 flow/kit_update.py --out $(KIT_UPDATE)
