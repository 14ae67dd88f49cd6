# Kit and synthesis

KIT_DIR := $(BUILD)/kit
DESIGNS ?= designs
SYNTH_EFFORT ?= medium
SYNTH_AVOID_BANNED ?= 0
SYNTH_LEAK_PRICE ?= 0.1
SYNTH_LEVELS := bin_lane caribou_bin

# Cell limits per level: the machine's sign-off and the locked plan
SYNTH_MAX_CELLS_bin_lane := 110000
SYNTH_MAX_CELLS_caribou_bin := 60000
SYNTH_MAX_SLVT_PCT := 28

# Lane view for the top
# The top always reads the lane's view, so make builds the lane's layout first. Read only where it
# existed as make started, it gave a clean build a top synthesized from the lane's RTL, which the
# next make call synthesized and placed again. LANE_LIB= LANE_LEF= keep the lane's RTL.
LANE_LIB ?= $(BUILD)/bin_lane/views/bin_lane_SS.lib
LANE_LEF ?= $(BUILD)/bin_lane/views/bin_lane.lef
SYNTH_VIEWS_caribou_bin = LANE_LIB=$(LANE_LIB) LANE_LEF=$(LANE_LEF)
SYNTH_DEPS_caribou_bin = $(LANE_LIB) $(LANE_LEF)

.PHONY: kit synth $(addprefix synth-,$(SYNTH_LEVELS))

kit: $(KIT_DIR)/stamp

$(KIT_DIR)/stamp: flow/kit.py
	python3 flow/kit.py --out $(KIT_DIR)

synth: $(addprefix synth-,$(SYNTH_LEVELS))

define SYNTH_LEVEL_RULES
# Count the cells of each run, and fail on a level over its limits
synth-$(1): $(BUILD)/$(1)/synth/$(1).v scripts/count_cells.py
	python3 scripts/count_cells.py $$< --top $(1) --kit $(KIT_DIR)/cells.tsv \
	  --max-cells $(SYNTH_MAX_CELLS_$(1)) --max-slvt-pct $(SYNTH_MAX_SLVT_PCT) --out $(BUILD)/$(1)/synth/cells.txt

# Turn the design JSON into a Tcl list and dependencies
$(BUILD)/$(1)/synth/design.tcl: $(DESIGNS)/$(1).json scripts/design_files.py
	@mkdir -p $$(@D)
	python3 scripts/design_files.py $$< --tcl $$@ --deps $$(@D)/design.d --target $(BUILD)/$(1)/synth/$(1).v

-include $(BUILD)/$(1)/synth/design.d

# Synthesize against the functional constraints
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/design.tcl $(KIT_DIR)/stamp tools/synth.tcl \
                            constraints/$(1).func.sdc constraints/$(1).common.sdc constraints/common.sdc $(SYNTH_DEPS_$(1))
	SYNTH_LEVEL=$(1) SYNTH_DIR=$$(@D) KIT_DIR=$(KIT_DIR) SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AVOID_BANNED=$(SYNTH_AVOID_BANNED) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH_VIEWS_$(1)) \
	gatesyn --run-record $$(@D)/run.json tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { rm -f $$@; tail -30 $$(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $$(@D)/synth.log || true
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call SYNTH_LEVEL_RULES,$(level))))
