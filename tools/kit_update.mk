# Kit update: extraction of two lane nets with the pre-ECO and the updated rules, in laypnr

KIT_UPDATE_NETS_ODB ?= $(BUILD)/bin_lane/layout/final.odb
KIT_UPDATE_NETS := $(BUILD)/kit_update_nets

.PHONY: kit-update-nets
kit-update-nets: $(KIT_UPDATE_BASE)/stamp $(KIT_UPDATE)/stamp scripts/kit_update_nets.tcl scripts/check_kit_update.py
	@mkdir -p $(KIT_UPDATE_NETS)
	@echo "kit-update-nets: extracting $(KIT_UPDATE_NETS_ODB)"
	@NETS_ODB=$(KIT_UPDATE_NETS_ODB) NETS_DIR=$(KIT_UPDATE_NETS) \
	  OLD_RULES=$(KIT_UPDATE_BASE)/rc/rcx_patterns.rules NEW_RULES=$(KIT_UPDATE)/rc/rcx_patterns.rules \
	  laypnr -threads $(THREADS) -exit scripts/kit_update_nets.tcl > $(KIT_UPDATE_NETS)/extract.log 2>&1 \
	  || { tail -30 $(KIT_UPDATE_NETS)/extract.log; exit 1; }
	@grep "^nets:" $(KIT_UPDATE_NETS)/extract.log
	python3 scripts/check_kit_update.py --old $(KIT_UPDATE_BASE) --new $(KIT_UPDATE) --nets $(KIT_UPDATE_NETS)
