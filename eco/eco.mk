# Kit-update ECO of the lane

ECO_LEVEL := bin_lane
ECO_DIR := $(BUILD)/$(ECO_LEVEL)/eco
ECO_KIT := $(BUILD)/kit_update
ECO_START ?= $(BUILD)/$(ECO_LEVEL)/layout/final.odb
ECO_VIEWS := $(ECO_DIR)/views
ECO_SDC := constraints/$(ECO_LEVEL).func.sdc
ECO_SDC_DEPS := $(wildcard constraints/$(ECO_LEVEL).*.sdc constraints/common.sdc)
ECO_MODES := func shift
ECO_CORNERS := SS FF
ECO_TIMING_BEFORE := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/timing_before/$(mode)_$(corner).json))
ECO_TIMING_AFTER := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/timing_after/$(mode)_$(corner).json))

.PHONY: eco-$(ECO_LEVEL) eco-views eco-timing check-eco-banned test-eco-banned
eco-$(ECO_LEVEL): $(ECO_DIR)/final.gds $(ECO_VIEWS)/views.done eco-timing check-eco-banned

# Merge the cells' layouts into the ECO database with the open tools
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	@echo "eco: $(ECO_LEVEL) gds"
	@python3 flow/gds.py --def $< --top $(ECO_LEVEL) --layer-map $(LAYOUT_LAYER_MAP) --lefs $(ECO_KIT)/lefs \
	  $(addprefix --gds ,$(LAYOUT_CELL_GDS)) --allow-empty '$(LAYOUT_GDS_EMPTY)' --out $@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO_DIR)/gds.log; exit 1; }

# Tabulate the timing of the closed and the ECO database
eco-timing: $(ECO_TIMING_BEFORE) $(ECO_TIMING_AFTER) eco/timing_table.py
	@python3 eco/timing_table.py --before $(ECO_DIR)/timing_before --after $(ECO_DIR)/timing_after \
	  --modes $(ECO_MODES) --corners $(ECO_CORNERS) | tee $(ECO_DIR)/timing.txt

# No banned cell may stay in the ECO's netlist
check-eco-banned: $(ECO_DIR)/final.v $(ECO_KIT)/stamp eco/check_banned.py
	python3 eco/check_banned.py $(ECO_DIR)/final.v --top $(ECO_LEVEL) --banned $(ECO_KIT)/banned.tsv

# The check must fail on the closed lane's netlist, which holds the banned cells, and on a missing one
ECO_BANNED_BAD := $(BUILD)/$(ECO_LEVEL)/layout/final.v
test-eco-banned: $(ECO_KIT)/stamp eco/check_banned.py
	@echo "test-eco-banned: the closed netlist"
	@python3 eco/check_banned.py $(ECO_BANNED_BAD) --top $(ECO_LEVEL) --banned $(ECO_KIT)/banned.tsv \
	  > $(BUILD)/eco_banned_bad.log 2>&1; status=$$?; grep "^check_banned" $(BUILD)/eco_banned_bad.log; \
	  test $$status -eq 1 || { echo "test-eco-banned: exit $$status, not 1"; exit 1; }; \
	  grep -qE "^check_banned: $(ECO_LEVEL): [1-9][0-9]* instances" $(BUILD)/eco_banned_bad.log \
	    || { echo "test-eco-banned: no banned instance was counted"; exit 1; }
	@echo "test-eco-banned: missing netlist"
	@if python3 eco/check_banned.py $(BUILD)/no_such/final.v --top $(ECO_LEVEL) --banned $(ECO_KIT)/banned.tsv; then \
	  echo "test-eco-banned: a missing netlist passed"; exit 1; fi
	@echo "test-eco-banned: 2 passed, 0 failed"

# The synthesis netlist with the swap stage's replacements, which the ECO's final netlist is
# compared with, since the synthesis netlist holds cells that the updated Liberty lacks
define ECO_SYNTH_RULES
$(BUILD)/$(1)/eco/synth.v: $(BUILD)/$(1)/synth/$(1).v $(BUILD)/kit_update/stamp eco/swap_netlist.py
	@mkdir -p $$(@D)
	python3 eco/swap_netlist.py $$< --cells $(BUILD)/kit_update/cells.tsv --banned $(BUILD)/kit_update/banned.tsv \
	  --out $$@ > $$(@D)/synth_swap.log || { rm -f $$@; cat $$(@D)/synth_swap.log; exit 1; }
	@tail -1 $$(@D)/synth_swap.log
endef
$(foreach level,bin_lane caribou_bin,$(eval $(call ECO_SYNTH_RULES,$(level))))
eco-bin_lane: $(BUILD)/bin_lane/eco/synth.v

# Count the ECO's instance changes by kind against the closed layout
define ECO_CHANGES_RULES
.PHONY: eco-changes-$(1)
eco-changes-$(1): $(BUILD)/$(1)/eco/final.def eco/compare_instances.py
	@python3 eco/compare_instances.py --before $(BUILD)/$(1)/layout/final.def --after $$< | tee $(BUILD)/$(1)/eco/changes.txt
endef
$(foreach level,bin_lane caribou_bin,$(eval $(call ECO_CHANGES_RULES,$(level))))
