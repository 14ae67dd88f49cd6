# Kit-update ECO of the lane and the top, in laypnr

# Environment of a level's sessions; the blocks' views come from eco/views unless a folder is given
ECO_ENV = LEVEL=$(1) LAYOUT_DIR=$(ECO_DIR_$(1)) BUILD_DIR=$(BUILD) KIT_TCL=$(ECO_KIT)/kit.tcl \
  SDC=$(ECO_SDC_$(1)) ECO_START=$(ECO_START_$(1)) BLOCK_VIEWS=$(or $(2),eco/views) FINAL_TIMING=tools/final_timing.tcl

# A stage reruns when the sum of its inputs' contents changes, as the layout stages do
define ECO_STAGE_RULES
$(ECO_DIR_$(1))/$(2).sum: $(3) $(4) $(ECO_DEPS_$(1)) $(ECO_KIT)/stamp layout-force
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out layout-force $(ECO_KIT)/stamp,$$^) $(ECO_KIT)/manifest.json > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR_$(1))/$(2).odb: $(ECO_DIR_$(1))/$(2).sum
	@echo "eco: $(1) $(2)"
	@$(call ECO_ENV,$(1)) laypnr -threads $(THREADS) -exit $(3) > $(ECO_DIR_$(1))/$(2).log 2>&1 \
	  || { rm -f $$@; tail -30 $(ECO_DIR_$(1))/$(2).log; exit 1; }
	@grep -h "^eco: " $(ECO_DIR_$(1))/$(2).log | tail -40
endef

define ECO_TOOL_RULES
# Read the closed database as it stands, and the blocks' ECO views that the stages place
$(ECO_DIR_$(1))/start.sum: $(foreach block,$(ECO_BLOCKS_$(1)),$(BUILD)/$(block)/eco/views/views.done) layout-force
	@mkdir -p $$(@D)
	@test -s $(ECO_START_$(1)) || { echo "eco: no closed database $(ECO_START_$(1))"; exit 1; }
	@sha256sum $(ECO_START_$(1)) $$(call eco_block_views,$(1),eco/views) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The timing before reads the closed database with the blocks' closed views, which are never rebuilt here
$(ECO_DIR_$(1))/before.sum: layout-force
	@mkdir -p $$(@D)
	@test -s $(ECO_START_$(1)) || { echo "eco: no closed database $(ECO_START_$(1))"; exit 1; }
	@sha256sum $(ECO_START_$(1)) $$(call eco_block_views,$(1),views) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call ECO_STAGE_RULES,$(1),7_1_swap,eco/swap.tcl,$(ECO_DIR_$(1))/start.sum)
$(call ECO_STAGE_RULES,$(1),7_2_repair,eco/repair.tcl,$(ECO_DIR_$(1))/7_1_swap.odb)
$(call ECO_STAGE_RULES,$(1),7_3_route,eco/route.tcl,$(ECO_DIR_$(1))/7_2_repair.odb)
$(call ECO_STAGE_RULES,$(1),final,eco/finish.tcl,$(ECO_DIR_$(1))/7_3_route.odb)

$(ECO_DIR_$(1))/final.def $(ECO_DIR_$(1))/final.v $(ECO_DIR_$(1))/final.spef: $(ECO_DIR_$(1))/final.odb ;

# Timing of one mode and corner, from its own session
$(ECO_DIR_$(1))/timing_before/%.json: $(ECO_DIR_$(1))/before.sum eco/timing.tcl $(ECO_DEPS_$(1)) $(ECO_KIT)/stamp
	@mkdir -p $$(@D)
	@$(call ECO_ENV,$(1),views) MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) TIMING_DIR=$$(@D) \
	  TIMING_LIBS=flow TIMING_DB=$(ECO_START_$(1)) laypnr -threads $(THREADS) -exit eco/timing.tcl > $$(@D)/$$*.log 2>&1 \
	  || { rm -f $$@; tail -30 $$(@D)/$$*.log; exit 1; }

$(ECO_DIR_$(1))/timing_after/%.json: $(ECO_DIR_$(1))/final.odb eco/timing.tcl $(ECO_DEPS_$(1)) $(ECO_KIT)/stamp
	@mkdir -p $$(@D)
	@$(call ECO_ENV,$(1)) MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) TIMING_DIR=$$(@D) \
	  TIMING_LIBS=eco TIMING_DB=$$< laypnr -threads $(THREADS) -exit eco/timing.tcl > $$(@D)/$$*.log 2>&1 \
	  || { rm -f $$@; tail -30 $$(@D)/$$*.log; exit 1; }

# Views for the level above, one session a corner with the Liberty that has no banned cell
$(ECO_DIR_$(1))/views/views.done: $(ECO_DIR_$(1))/final.odb $(ECO_DIR_$(1))/final.spef eco/views.tcl $(ECO_DEPS_$(1)) $(ECO_KIT)/stamp
	@mkdir -p $$(@D)
	@for corner in $$(LAYOUT_VIEW_CORNERS); do \
	  echo "eco: $(1) views $$$$corner"; \
	  $(call ECO_ENV,$(1)) CORNER=$$$$corner VIEWS_DIR=$$(@D) laypnr -threads $(THREADS) -exit eco/views.tcl \
	    > $$(@D)/views_$$$$corner.log 2>&1 \
	    || { tail -30 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	@touch $$@
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call ECO_TOOL_RULES,$(level))))

eco-views: $(ECO_DIR_bin_lane)/views/views.done
