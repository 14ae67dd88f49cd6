# Kit-update ECO of the lane, in laypnr

ECO_ENV = LEVEL=$(ECO_LEVEL) LAYOUT_DIR=$(ECO_DIR) BUILD_DIR=$(BUILD) KIT_TCL=$(ECO_KIT)/kit.tcl \
  SDC=$(ECO_SDC) ECO_START=$(ECO_START)
ECO_DEPS = eco/eco.tcl eco/$(ECO_LEVEL).cfg.tcl flow/setup.tcl flow/closure.tcl flow/$(ECO_LEVEL).cfg.tcl $(ECO_SDC_DEPS)

# Read the closed database as it stands, which the ECO never rebuilds
$(ECO_DIR)/start.sum: layout-force
	@mkdir -p $(@D)
	@test -s $(ECO_START) || { echo "eco: no closed database $(ECO_START)"; exit 1; }
	@sha256sum $(ECO_START) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage reruns when the sum of its inputs' contents changes, as the layout stages do
define ECO_STAGE_RULES
$(ECO_DIR)/$(1).sum: $(2) $(3) $(ECO_DEPS) $(ECO_KIT)/stamp layout-force
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out layout-force $(ECO_KIT)/stamp,$$^) $(ECO_KIT)/manifest.json > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).sum
	@echo "eco: $(ECO_LEVEL) $(1)"
	@$$(ECO_ENV) laypnr -threads $(THREADS) -exit $(2) > $(ECO_DIR)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -30 $(ECO_DIR)/$(1).log; exit 1; }
	@grep -h "^eco: " $(ECO_DIR)/$(1).log | tail -40
endef

$(eval $(call ECO_STAGE_RULES,7_1_swap,eco/swap.tcl,$(ECO_DIR)/start.sum))
$(eval $(call ECO_STAGE_RULES,7_2_repair,eco/repair.tcl,$(ECO_DIR)/7_1_swap.odb))
$(eval $(call ECO_STAGE_RULES,7_3_route,eco/route.tcl,$(ECO_DIR)/7_2_repair.odb))
$(eval $(call ECO_STAGE_RULES,final,eco/finish.tcl,$(ECO_DIR)/7_3_route.odb))

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

# Timing of one mode and corner, from its own session
$(ECO_DIR)/timing_before/%.json: $(ECO_DIR)/start.sum eco/timing.tcl $(ECO_DEPS) $(ECO_KIT)/stamp
	@mkdir -p $(@D)
	@$(ECO_ENV) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) TIMING_DIR=$(@D) \
	  TIMING_LIBS=flow TIMING_DB=$(ECO_START) laypnr -threads $(THREADS) -exit eco/timing.tcl > $(@D)/$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(@D)/$*.log; exit 1; }

$(ECO_DIR)/timing_after/%.json: $(ECO_DIR)/final.odb eco/timing.tcl $(ECO_DEPS) $(ECO_KIT)/stamp
	@mkdir -p $(@D)
	@$(ECO_ENV) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) TIMING_DIR=$(@D) \
	  TIMING_LIBS=eco TIMING_DB=$< laypnr -threads $(THREADS) -exit eco/timing.tcl > $(@D)/$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(@D)/$*.log; exit 1; }

# Views for the top, one session a corner with the Liberty that has no banned cell
eco-views: $(ECO_VIEWS)/views.done

$(ECO_VIEWS)/views.done: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef eco/views.tcl $(ECO_DEPS) $(ECO_KIT)/stamp
	@mkdir -p $(@D)
	@for corner in $(LAYOUT_VIEW_CORNERS); do \
	  echo "eco: $(ECO_LEVEL) views $$corner"; \
	  $(ECO_ENV) CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS) laypnr -threads $(THREADS) -exit eco/views.tcl \
	    > $(ECO_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	@touch $@
