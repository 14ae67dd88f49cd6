# Flat timing across the hierarchy

FLAT_DIR := $(BUILD)/flat
FLAT_ECO_DIR := $(ECO_CHECKS_ROOT)/flat_eco
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_THREADS ?= 3
FLAT_TOP_FINAL := $(BUILD)/caribou_bin/layout/final.v
FLAT_TOP_STAGE ?= 4_3_place
FLAT_TOP_PLACED = $(BUILD)/caribou_bin/layout/$(FLAT_TOP_STAGE).odb

# Inputs of the post-ECO run: both ECO layouts, their sign-off runs and the Liberty without banned cells
FLAT_ECO_INPUTS = KIT_TCL=$(BUILD)/kit_update/kit.tcl FLAT_LIBERTY=$(ECO_LIBERTY) \
  FLAT_TOP_LAYOUT=$(ECO_LAYOUT_caribou_bin) FLAT_LANE_LAYOUT=$(ECO_LAYOUT_bin_lane) \
  FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF_caribou_bin) FLAT_LANE_SIGNOFF=$(ECO_SIGNOFF_bin_lane) \
  FLAT_LANE_NETLIST=$(ECO_LAYOUT_bin_lane)/final.v

.PHONY: flat-timing flat-timing-eco

# One session for each corner and mode, on the netlist that the shell's top names
# The first argument is the output folder and the second the sessions' inputs.
define FLAT_SESSIONS
for corner in $(FLAT_CORNERS); do \
  for mode in $(FLAT_MODES); do \
    echo "flat: $$mode at $$corner"; \
    FLAT_CORNER=$$corner FLAT_MODE=$$mode BUILD_DIR=$(BUILD) FLAT_DIR=$(1) $(2) FLAT_TOP_NETLIST=$$top FINAL_TIMING=tools/final_timing.tcl \
    FLAT_ESTIMATE=$$estimate laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1; \
    status=$$?; grep "^flat " $(1)/$${mode}_$$corner.log; \
    test $$status -eq 0 || { tail -5 $(1)/$${mode}_$$corner.log; echo "flat: $$mode at $$corner failed"; exit 1; }; \
  done; \
done
endef

# Time the top with the lanes' routed netlists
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
	$(call FLAT_SESSIONS,$(FLAT_DIR),KIT_TCL=$(KIT_DIR)/kit.tcl FLAT_LANE_NETLIST=$(BUILD)/bin_lane/layout/final.v)
	@cat $(FLAT_DIR)/summary.txt

# The same on the ECO layouts, which have no estimate: a missing netlist stops the session
flat-timing-eco:
	@mkdir -p $(FLAT_ECO_DIR)
	@rm -f $(FLAT_ECO_DIR)/*.dict $(FLAT_ECO_DIR)/summary.json $(FLAT_ECO_DIR)/summary.txt
	@top=$(ECO_LAYOUT_caribou_bin)/final.v; estimate=0; \
	$(call FLAT_SESSIONS,$(FLAT_ECO_DIR),$(FLAT_ECO_INPUTS))
	@cat $(FLAT_ECO_DIR)/summary.txt
