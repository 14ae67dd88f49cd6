# Flat timing across the hierarchy

FLAT_DIR := $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_THREADS ?= 3
FLAT_TOP_FINAL := $(BUILD)/caribou_bin/layout/final.v
FLAT_TOP_STAGE ?= 4_3_place
FLAT_TOP_PLACED = $(BUILD)/caribou_bin/layout/$(FLAT_TOP_STAGE).odb

.PHONY: flat-timing

# Time the top with the lanes' routed netlists, one session for each corner and mode
# Until the top is routed, its placed netlist stands in without parasitics, and the summary
# says that it is an estimate. Nothing here names a layout file as a prerequisite, which
# would start the layout stages.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.dict $(FLAT_DIR)/summary.json $(FLAT_DIR)/summary.txt
	@if [ -f $(FLAT_TOP_FINAL) ]; then \
	  top=$(FLAT_TOP_FINAL); estimate=0; \
	else \
	  test -f $(FLAT_TOP_PLACED) || { echo "flat: missing $(FLAT_TOP_FINAL) and $(FLAT_TOP_PLACED)"; exit 1; }; \
	  echo "flat: no routed top, timing the netlist of $(FLAT_TOP_STAGE) as an estimate"; \
	  top=$(FLAT_DIR)/caribou_bin_$(FLAT_TOP_STAGE).v; estimate=1; \
	  EQUIV_DATABASE=$(FLAT_TOP_PLACED) EQUIV_NETLIST=$$top \
	    laypnr -threads $(FLAT_THREADS) -exit tools/equiv/write_netlist.tcl > $(FLAT_DIR)/$(FLAT_TOP_STAGE).log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/$(FLAT_TOP_STAGE).log; exit 1; }; \
	fi; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo "flat: $$mode at $$corner"; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode BUILD_DIR=$(BUILD) FLAT_DIR=$(FLAT_DIR) KIT_TCL=$(KIT_DIR)/kit.tcl \
	    FLAT_TOP_NETLIST=$$top FLAT_LANE_NETLIST=$(BUILD)/bin_lane/layout/final.v FLAT_ESTIMATE=$$estimate \
	      laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep "^flat " $(FLAT_DIR)/$${mode}_$$corner.log; \
	    test $$status -eq 0 || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; echo "flat: $$mode at $$corner failed"; exit 1; }; \
	  done; \
	done
	@cat $(FLAT_DIR)/summary.txt
