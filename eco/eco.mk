# Kit-update ECO of the lane and the top

ECO_LEVELS := bin_lane caribou_bin
ECO_KIT := $(BUILD)/kit_update
ECO_MODES := func shift
ECO_CORNERS := SS FF

# Closed databases, which the ECO reads and never rebuilds
ECO_START_bin_lane ?= $(or $(ECO_START),$(BUILD)/bin_lane/layout/final.odb)
ECO_START_caribou_bin ?= $(BUILD)/caribou_bin/layout/final.odb

# Blocks that a level places, and what else its settings read
ECO_BLOCKS_bin_lane :=
ECO_BLOCKS_caribou_bin := bin_lane
ECO_EXTRA_DEPS_bin_lane := flow/extract.tcl tools/final_timing.tcl
ECO_EXTRA_DEPS_caribou_bin := flow/caribou_bin.floorplan.tcl flow/extract.tcl tools/final_timing.tcl

# Both ECOs write views: the lane's for the top, the top's for the chip
ECO_OUTPUTS_bin_lane := $(BUILD)/bin_lane/eco/views/views.done
ECO_OUTPUTS_caribou_bin := $(BUILD)/caribou_bin/eco/views/views.done

# View files of a level's blocks in a folder under each block's build folder (views or eco/views)
eco_block_views = $(foreach block,$(ECO_BLOCKS_$(1)),$(BUILD)/$(block)/$(2)/$(block).lef \
  $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(BUILD)/$(block)/$(2)/$(block)_$(corner).lib))

define ECO_LEVEL_RULES
ECO_DIR_$(1) := $(BUILD)/$(1)/eco
ECO_SDC_$(1) := constraints/$(1).func.sdc
ECO_DEPS_$(1) := eco/eco.tcl eco/$(1).cfg.tcl flow/setup.tcl flow/closure.tcl flow/$(1).cfg.tcl \
  $(wildcard constraints/$(1).*.sdc constraints/common.sdc) $(ECO_EXTRA_DEPS_$(1))
ECO_TIMING_BEFORE_$(1) := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(BUILD)/$(1)/eco/timing_before/$(mode)_$(corner).json))
ECO_TIMING_AFTER_$(1) := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(BUILD)/$(1)/eco/timing_after/$(mode)_$(corner).json))

.PHONY: eco-$(1) eco-timing-$(1) check-eco-banned-$(1) test-eco-banned-$(1)
eco-$(1): $(BUILD)/$(1)/eco/final.gds $(ECO_OUTPUTS_$(1)) eco-timing-$(1) check-eco-banned-$(1)

# Merge the cells' and blocks' layouts into the ECO database with the open tools
$(BUILD)/$(1)/eco/final.gds: $(BUILD)/$(1)/eco/final.def flow/gds.py $(foreach block,$(ECO_BLOCKS_$(1)),$(BUILD)/$(block)/eco/final.gds)
	@echo "eco: $(1) gds"
	@python3 flow/gds.py --def $$< --top $(1) --layer-map $$(LAYOUT_LAYER_MAP) --lefs $(ECO_KIT)/lefs \
	  $(foreach block,$(ECO_BLOCKS_$(1)),--lef $(BUILD)/$(block)/eco/views/$(block).lef) \
	  $$(addprefix --gds ,$$(LAYOUT_CELL_GDS)) $(foreach block,$(ECO_BLOCKS_$(1)),--gds $(BUILD)/$(block)/eco/final.gds) \
	  --allow-empty '$$(LAYOUT_GDS_EMPTY)' --out $$@ > $(BUILD)/$(1)/eco/gds.log 2>&1 \
	  || { rm -f $$@; tail -30 $(BUILD)/$(1)/eco/gds.log; exit 1; }

# Tabulate the timing of the closed and the ECO database
eco-timing-$(1): $$(ECO_TIMING_BEFORE_$(1)) $$(ECO_TIMING_AFTER_$(1)) eco/timing_table.py
	@python3 eco/timing_table.py --before $(BUILD)/$(1)/eco/timing_before --after $(BUILD)/$(1)/eco/timing_after \
	  --modes $(ECO_MODES) --corners $(ECO_CORNERS) | tee $(BUILD)/$(1)/eco/timing.txt

# No banned cell may stay in the ECO's netlist
check-eco-banned-$(1): $(BUILD)/$(1)/eco/final.v $(ECO_KIT)/stamp eco/check_banned.py
	python3 eco/check_banned.py $(BUILD)/$(1)/eco/final.v --top $(1) --banned $(ECO_KIT)/banned.tsv

# The check must fail on the closed netlist, which holds the banned cells, and on a missing one
test-eco-banned-$(1): $(ECO_KIT)/stamp eco/check_banned.py
	@echo "test-eco-banned: the closed netlist of $(1)"
	@python3 eco/check_banned.py $(BUILD)/$(1)/layout/final.v --top $(1) --banned $(ECO_KIT)/banned.tsv \
	  > $(BUILD)/eco_banned_bad_$(1).log 2>&1; status=$$$$?; grep "^check_banned" $(BUILD)/eco_banned_bad_$(1).log; \
	  test $$$$status -eq 1 || { echo "test-eco-banned: exit $$$$status, not 1"; exit 1; }; \
	  grep -qE "^check_banned: $(1): [1-9][0-9]* instances" $(BUILD)/eco_banned_bad_$(1).log \
	    || { echo "test-eco-banned: no banned instance was counted"; exit 1; }
	@echo "test-eco-banned: missing netlist"
	@if python3 eco/check_banned.py $(BUILD)/no_such/final.v --top $(1) --banned $(ECO_KIT)/banned.tsv; then \
	  echo "test-eco-banned: a missing netlist passed"; exit 1; fi
	@echo "test-eco-banned: 2 passed, 0 failed"
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call ECO_LEVEL_RULES,$(level))))

# The lane's targets by their first names
.PHONY: eco-views eco-timing check-eco-banned test-eco-banned
eco-timing: eco-timing-bin_lane
check-eco-banned: check-eco-banned-bin_lane
test-eco-banned: test-eco-banned-bin_lane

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
$(foreach level,bin_lane caribou_bin,$(eval eco-$(level): $(BUILD)/$(level)/eco/synth.v))

# Count the ECO's instance changes by kind against the closed layout
define ECO_CHANGES_RULES
.PHONY: eco-changes-$(1)
eco-changes-$(1): $(BUILD)/$(1)/eco/final.def eco/compare_instances.py
	@python3 eco/compare_instances.py --before $(BUILD)/$(1)/layout/final.def --after $$< | tee $(BUILD)/$(1)/eco/changes.txt
endef
$(foreach level,bin_lane caribou_bin,$(eval $(call ECO_CHANGES_RULES,$(level))))

# Draw the ECO's routed layout with the open tools
define ECO_PICTURE_RULES
$(BUILD)/$(1)/eco/$(1)_eco.png: $(BUILD)/$(1)/eco/final.def flow/picture.tcl
	@echo "eco: $(1) picture"
	@LEVEL=$(1) LAYOUT_DIR=$(BUILD)/$(1)/eco BUILD_DIR=$(BUILD) KIT_TCL=$(ECO_KIT)/kit.tcl STAGE=final PICTURE=$$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/eco/picture.log 2>&1 || { rm -f $$@; tail -30 $(BUILD)/$(1)/eco/picture.log; exit 1; }
	@test -s $$@ || { echo "eco: no picture was written"; exit 1; }
endef
$(foreach level,bin_lane caribou_bin,$(eval $(call ECO_PICTURE_RULES,$(level))))
