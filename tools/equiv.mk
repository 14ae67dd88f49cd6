# Equivalence of the layout netlists with the RTL

EQUIV_LEVELS := bin_lane caribou_bin
EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 3600
EQUIV_TEST_LEVEL ?= bin_lane
DESIGNS ?= designs
KIT_DIR ?= $(BUILD)/kit
EQUIV_TEST_PORT_bin_lane := prim_valid
EQUIV_TEST_PORT_caribou_bin := refetch_valid

# Keep the lanes as boxes at the top, as synthesis does
# Synthesis reads the lane's timing view where layout has written one, and the stages then
# hold bin_lane as a library cell. The proof reads the same view, so that the reference, the
# stages and the netlist all see one cell without contents. The SRAMs are library cells too.
EQUIV_LANE_LIB := $(wildcard $(BUILD)/bin_lane/views/bin_lane_SS.lib)
EQUIV_LIBS_bin_lane :=
EQUIV_LIBS_caribou_bin := $(EQUIV_LANE_LIB)
EQUIV_BOXES_bin_lane :=
EQUIV_BOXES_caribou_bin := $(if $(EQUIV_LANE_LIB),,bin_lane)

EQUIV_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)

EQUIV_RUN = BUILD=$(BUILD) KIT_DIR=$(KIT_DIR) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  EQUIV_EXTRA_LIBS="$(EQUIV_LIBS_$(1))" tools/equiv/run.sh

.PHONY: equiv test-equiv equiv-force $(addprefix equiv-,$(EQUIV_LEVELS))
equiv-force:

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

define EQUIV_LEVEL_RULES
# Synthesize again with inner stages, as hints for the search
# The rule looks at the synthesis netlist and the lane's views without naming them as
# prerequisites, which would pull in the layout stages. It runs every time and synthesizes
# only when a source is newer than the stages or the netlists no longer match.
$(BUILD)/$(1)/equiv/stages/ladder.txt: $(BUILD)/$(1)/synth/design.tcl $(KIT_DIR)/stamp tools/synth.tcl \
                                       tools/equiv/stages.tcl $(call EQUIV_SOURCES,$(1)) \
                                       constraints/$(1).func.sdc constraints/$(1).common.sdc constraints/common.sdc \
                                       equiv-force
	@if [ -z "$$(filter-out equiv-force,$$?)" ] && [ -s $$@ ] && \
	    cmp -s $(BUILD)/$(1)/equiv/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v; then \
	  echo "equiv: $(1) stages are up to date"; \
	else \
	  echo "equiv: $(1) synthesis with stages"; \
	  rm -rf $(BUILD)/$(1)/equiv/stages $(BUILD)/$(1)/equiv/synth; \
	  mkdir -p $(BUILD)/$(1)/equiv/synth; \
	  cp $(BUILD)/$(1)/synth/design.tcl $(BUILD)/$(1)/equiv/synth/design.tcl; \
	  THREADS=$(EQUIV_THREADS) SYNTH_LEVEL=$(1) SYNTH_DIR=$(BUILD)/$(1)/equiv/synth KIT_DIR=$(KIT_DIR) \
	    SYNTH_SDC=constraints/$(1).func.sdc SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_AVOID_BANNED=$$(SYNTH_AVOID_BANNED) \
	    SYNTH_LEAK_PRICE=$$(SYNTH_LEAK_PRICE) $$(SYNTH_VIEWS_$(1)) EQUIV_STAGES=$(BUILD)/$(1)/equiv/stages \
	    gatesyn tools/equiv/stages.tcl > $(BUILD)/$(1)/equiv/synth/synth.log 2>&1 \
	    || { rm -rf $(BUILD)/$(1)/equiv/stages; tail -30 $(BUILD)/$(1)/equiv/synth/synth.log; exit 1; }; \
	  test -s $$@ || { echo "equiv: $(1) wrote no stages"; exit 1; }; \
	  if cmp -s $(BUILD)/$(1)/equiv/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v; then \
	    echo "equiv: $(1) stages come from the same netlist as build/$(1)/synth"; \
	  else \
	    echo "equiv: $(1) stages come from a netlist unlike build/$(1)/synth/$(1).v (rerun synthesis first)"; \
	  fi; \
	fi

# Write the RTL as the reference, without the scan outputs
# It is written on every run, in a second, since the lane's view may have come or gone.
# A level whose job lets x take any value has its x places listed, so that a new x in the
# RTL stops the proof until the list is reviewed.
$(BUILD)/$(1)/equiv/input/ref.v: $(DESIGNS)/$(1).json $(call EQUIV_SOURCES,$(1)) $(KIT_DIR)/stamp equiv-force
	@echo "equiv: $(1) reference"
	@mkdir -p $$(@D)
	@libs=$$$$(realpath $$$$(cat $(KIT_DIR)/SS.libs) $(KIT_DIR)/lib/macros/*.lib | awk '!seen[$$$$0]++') && \
	gatesyn ref --top $(1) $$$$(printf -- '--lib %s ' $$$$libs $(EQUIV_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) --remove-port scan_out \
	  --findings $$(@D)/findings.txt -o $$@ $(call EQUIV_SOURCES,$(1)) > $$(@D)/ref.log 2>&1 \
	  || { rm -f $$@; tail -30 $$(@D)/ref.log; exit 1; }
	@grep -E "^(x|z|undriven|latch|full_case|parallel_case|stop) " $$(@D)/findings.txt || true
	@if [ -f tools/equiv/$(1).dont_care ]; then \
	  unlisted=$$$$(grep -E "^(x|z|undriven|full_case|parallel_case) " $$(@D)/findings.txt \
	    | grep -vxF -f <(grep -v '^#' tools/equiv/$(1).dont_care) || true); \
	  if [ -n "$$$$unlisted" ]; then \
	    echo "equiv: $(1) has x places that tools/equiv/$(1).dont_care does not list:"; \
	    echo "$$$$unlisted"; rm -f $$@; exit 1; \
	  fi; \
	fi

equiv-$(1): $(BUILD)/$(1)/equiv/stages/ladder.txt $(BUILD)/$(1)/equiv/input/ref.v
	@$(call EQUIV_RUN,$(1)) $(1)
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call EQUIV_LEVEL_RULES,$(level))))

# The check must find one gate changed before an output port, with exit 1
test-equiv: $(BUILD)/$(EQUIV_TEST_LEVEL)/equiv/stages/ladder.txt $(BUILD)/$(EQUIV_TEST_LEVEL)/equiv/input/ref.v
	@$(call EQUIV_RUN,$(EQUIV_TEST_LEVEL)) $(EQUIV_TEST_LEVEL) --break-driver $(EQUIV_TEST_PORT_$(EQUIV_TEST_LEVEL))

# Equivalence of the ECO's netlists with the RTL: the final one and the swapped synthesis netlist
define EQUIV_ECO_RULES
.PHONY: equiv-eco-$(1) equiv-eco-synth-$(1)
equiv-eco-$(1): $(BUILD)/$(1)/equiv/stages/ladder.txt $(BUILD)/$(1)/equiv/input/ref.v $(BUILD)/$(1)/eco/final.v
	@EQUIV_NETLIST=$(BUILD)/$(1)/eco/final.v EQUIV_NAME=eco $(call EQUIV_RUN,$(1)) $(1)

equiv-eco-synth-$(1): $(BUILD)/$(1)/equiv/stages/ladder.txt $(BUILD)/$(1)/equiv/input/ref.v $(BUILD)/$(1)/eco/synth.v
	@EQUIV_NETLIST=$(BUILD)/$(1)/eco/synth.v EQUIV_NAME=eco_synth $(call EQUIV_RUN,$(1)) $(1)
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call EQUIV_ECO_RULES,$(level))))
