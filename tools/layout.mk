# Layout

LAYOUT_LEVELS := bin_lane caribou_bin
LAYOUT_VIEW_CORNERS := SS TT FF
LAYOUT_KIT := $(BUILD)/kit

# Stage scripts
LAYOUT_SCRIPT_1_floorplan := flow/floorplan.tcl
LAYOUT_SCRIPT_2_scan_swap := flow/scan_swap.tcl
LAYOUT_SCRIPT_3_pdn := flow/pdn.tcl
LAYOUT_SCRIPT_4_1_global_place := flow/global_place.tcl
LAYOUT_SCRIPT_4_2_scan_stitch := flow/scan_stitch.tcl
LAYOUT_SCRIPT_4_3_place := flow/detail_place.tcl
LAYOUT_SCRIPT_5_cts := flow/cts.tcl
LAYOUT_SCRIPT_6_1_global_route := flow/global_route.tcl
LAYOUT_SCRIPT_6_2_route := flow/route.tcl
LAYOUT_SCRIPT_6_3_eco := flow/eco.tcl
LAYOUT_SCRIPT_final := flow/finish.tcl

# Inputs per level; the netlist and SDC can be pointed elsewhere on the command line
LAYOUT_NETLIST_bin_lane ?= $(BUILD)/bin_lane/synth/bin_lane.v
LAYOUT_NETLIST_caribou_bin ?= $(BUILD)/caribou_bin/synth/caribou_bin.v
LAYOUT_SDC_bin_lane ?= constraints/bin_lane.func.sdc
LAYOUT_SDC_caribou_bin ?= constraints/caribou_bin.func.sdc
LAYOUT_SDC_DEPS_bin_lane = $(LAYOUT_SDC_bin_lane) $(wildcard constraints/bin_lane.common.sdc constraints/common.sdc)
LAYOUT_SDC_DEPS_caribou_bin = $(LAYOUT_SDC_caribou_bin) $(wildcard constraints/caribou_bin.common.sdc constraints/common.sdc)
LAYOUT_VIEWS := $(BUILD)/bin_lane/views
LAYOUT_BLOCKS_bin_lane :=
LAYOUT_BLOCKS_caribou_bin := $(LAYOUT_VIEWS)/bin_lane.lef $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(LAYOUT_VIEWS)/bin_lane_$(corner).lib)

# Extra inputs per stage
LAYOUT_EXTRA_1_floorplan = $(LAYOUT_NETLIST_$(1)) flow/$(1).floorplan.tcl $(LAYOUT_BLOCKS_$(1))
LAYOUT_EXTRA_4_1_global_place = $(LAYOUT_SDC_DEPS_$(1)) flow/$(1).floorplan.tcl
LAYOUT_EXTRA_4_2_scan_stitch = $(LAYOUT_SDC_DEPS_$(1))
LAYOUT_EXTRA_4_3_place = $(LAYOUT_SDC_DEPS_$(1))
LAYOUT_CLOSURE = $(LAYOUT_SDC_DEPS_$(1)) flow/closure.tcl $(LAYOUT_BLOCKS_$(1))
LAYOUT_EXTRA_5_cts = $(LAYOUT_CLOSURE)
LAYOUT_EXTRA_6_1_global_route = $(LAYOUT_CLOSURE)
LAYOUT_EXTRA_6_2_route = $(LAYOUT_CLOSURE)
LAYOUT_EXTRA_6_3_eco = $(LAYOUT_CLOSURE) flow/extract.tcl tools/final_timing.tcl
LAYOUT_EXTRA_final = $(LAYOUT_CLOSURE) flow/extract.tcl tools/final_timing.tcl

# GDS merge: the kit's cells, SRAMs without layout, and the lane's own GDS at the top
LAYOUT_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LAYOUT_CELL_GDS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_GDS_EMPTY := fakeregfile_.*
LAYOUT_GDS_BLOCKS_bin_lane :=
LAYOUT_GDS_BLOCKS_caribou_bin := $(BUILD)/bin_lane/layout/final.gds

LAYOUT_ENV = LEVEL=$(1) LAYOUT_DIR=$(BUILD)/$(1)/layout BUILD_DIR=$(BUILD) KIT_TCL=$(LAYOUT_KIT)/kit.tcl \
  NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) FINAL_TIMING=tools/final_timing.tcl

.PHONY: place route floorplan views pictures check-floorplan test-floorplan-check layout-force
layout-force:

place: $(addprefix place-,$(LAYOUT_LEVELS))
route: $(addprefix route-,$(LAYOUT_LEVELS))
floorplan: $(addprefix floorplan-,$(LAYOUT_LEVELS))
views: $(LAYOUT_VIEWS)/views.done
pictures: $(addprefix picture-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

# A stage reruns when the sum of its inputs' contents changes, whatever their dates
define LAYOUT_STAGE_RULES
$(BUILD)/$(1)/layout/$(2).sum: $(3) $(LAYOUT_SCRIPT_$(2)) flow/setup.tcl flow/$(1).cfg.tcl \
                               $(LAYOUT_KIT)/stamp $(call LAYOUT_EXTRA_$(2),$(1)) layout-force
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out layout-force $(LAYOUT_KIT)/stamp,$$^) $(LAYOUT_KIT)/manifest.json > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/layout/$(2).sum
	@echo "layout: $(1) $(2)"
	@$(LAYOUT_ENV) laypnr -threads $(THREADS) -exit $(LAYOUT_SCRIPT_$(2)) > $(BUILD)/$(1)/layout/$(2).log 2>&1 \
	  || { rm -f $$@; tail -30 $(BUILD)/$(1)/layout/$(2).log; exit 1; }
endef

define LAYOUT_LEVEL_RULES
$(call LAYOUT_STAGE_RULES,$(1),1_floorplan,)
$(call LAYOUT_STAGE_RULES,$(1),2_scan_swap,$(BUILD)/$(1)/layout/1_floorplan.odb)
$(call LAYOUT_STAGE_RULES,$(1),3_pdn,$(BUILD)/$(1)/layout/2_scan_swap.odb)
$(call LAYOUT_STAGE_RULES,$(1),4_1_global_place,$(BUILD)/$(1)/layout/3_pdn.odb)
$(call LAYOUT_STAGE_RULES,$(1),4_2_scan_stitch,$(BUILD)/$(1)/layout/4_1_global_place.odb)
$(call LAYOUT_STAGE_RULES,$(1),4_3_place,$(BUILD)/$(1)/layout/4_2_scan_stitch.odb)
$(call LAYOUT_STAGE_RULES,$(1),5_cts,$(BUILD)/$(1)/layout/4_3_place.odb)
$(call LAYOUT_STAGE_RULES,$(1),6_1_global_route,$(BUILD)/$(1)/layout/5_cts.odb)
$(call LAYOUT_STAGE_RULES,$(1),6_2_route,$(BUILD)/$(1)/layout/6_1_global_route.odb)
$(call LAYOUT_STAGE_RULES,$(1),6_3_eco,$(BUILD)/$(1)/layout/6_2_route.odb)
$(call LAYOUT_STAGE_RULES,$(1),final,$(BUILD)/$(1)/layout/6_3_eco.odb)

.PHONY: floorplan-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) gds-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/layout/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/layout/4_3_place.odb $(BUILD)/$(1)/layout/$(1)_placed.png
	@cat $(BUILD)/$(1)/layout/4_3_place.json
cts-$(1): $(BUILD)/$(1)/layout/5_cts.odb
	@cat $(BUILD)/$(1)/layout/5_cts.json
global-route-$(1): $(BUILD)/$(1)/layout/6_1_global_route.odb
	@cat $(BUILD)/$(1)/layout/6_1_global_route.json
route-$(1): $(BUILD)/$(1)/layout/final.gds $(BUILD)/$(1)/layout/$(1)_routed.png
	@cat $(BUILD)/$(1)/layout/final.json
gds-$(1): $(BUILD)/$(1)/layout/final.gds

# Draw the placed layout with the open tools, since the router draws no pictures
$(BUILD)/$(1)/layout/$(1)_placed.png: $(BUILD)/$(1)/layout/4_3_place.odb flow/picture.tcl
	@echo "layout: $(1) picture"
	@$(LAYOUT_ENV) STAGE=4_3_place PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/$(1)/layout/picture.log 2>&1 \
	  || { rm -f $$@; tail -30 $(BUILD)/$(1)/layout/picture.log; exit 1; }
	@test -s $$@ || { echo "layout: no picture was written"; exit 1; }

# The final stage writes these beside final.odb
$(BUILD)/$(1)/layout/final.def $(BUILD)/$(1)/layout/final.v $(BUILD)/$(1)/layout/final.spef: $(BUILD)/$(1)/layout/final.odb ;

# Merge the cells' layouts into the routed design with the open tools
$(BUILD)/$(1)/layout/final.gds: $(BUILD)/$(1)/layout/final.def flow/gds.py $(LAYOUT_GDS_BLOCKS_$(1))
	@echo "layout: $(1) gds"
	@python3 flow/gds.py --def $$< --top $(1) --layer-map $(LAYOUT_LAYER_MAP) \
	  --lefs $(LAYOUT_KIT)/lefs $(addprefix --lef ,$(filter %.lef,$(LAYOUT_BLOCKS_$(1)))) \
	  $(addprefix --gds ,$(LAYOUT_CELL_GDS) $(LAYOUT_GDS_BLOCKS_$(1))) --allow-empty '$(LAYOUT_GDS_EMPTY)' \
	  --out $$@ > $(BUILD)/$(1)/layout/gds.log 2>&1 \
	  || { rm -f $$@; tail -30 $(BUILD)/$(1)/layout/gds.log; exit 1; }

$(BUILD)/$(1)/layout/$(1)_routed.png: $(BUILD)/$(1)/layout/final.def flow/picture.tcl
	@echo "layout: $(1) routed picture"
	@$(LAYOUT_ENV) STAGE=final PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/$(1)/layout/picture_routed.log 2>&1 \
	  || { rm -f $$@; tail -30 $(BUILD)/$(1)/layout/picture_routed.log; exit 1; }
	@test -s $$@ || { echo "layout: no picture was written"; exit 1; }

check-floorplan-$(1): $(BUILD)/$(1)/layout/4_3_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level $(1) --layout $(BUILD)/$(1)/layout
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_LEVEL_RULES,$(level))))

# Lane views for the top from the routed lane, one session a corner so that each view keeps its
# own corner's delays
$(LAYOUT_VIEWS)/views.sum: $(BUILD)/bin_lane/layout/final.odb $(BUILD)/bin_lane/layout/final.spef flow/views.tcl \
                           flow/setup.tcl flow/bin_lane.cfg.tcl $(LAYOUT_SDC_DEPS_bin_lane) layout-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out layout-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_VIEWS)/views.done: $(LAYOUT_VIEWS)/views.sum
	@for corner in $(LAYOUT_VIEW_CORNERS); do \
	  echo "layout: bin_lane views $$corner"; \
	  $(call LAYOUT_ENV,bin_lane) CORNER=$$corner laypnr -threads $(THREADS) -exit flow/views.tcl \
	    > $(LAYOUT_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -30 $(LAYOUT_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

$(LAYOUT_BLOCKS_caribou_bin): $(LAYOUT_VIEWS)/views.done ;

# Endpoint slacks of a final layout, one session for each mode and corner as sign-off times them
LAYOUT_MODES := func shift
.PHONY: final-ends
final-ends: $(addprefix final-ends-,$(LAYOUT_LEVELS))

final-ends-%: $(BUILD)/%/layout/final.odb $(BUILD)/%/layout/final.spef flow/ends.tcl tools/final_timing.tcl
	@for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_VIEW_CORNERS); do \
	  echo "layout: $* endpoints $$mode $$corner"; \
	  $(call LAYOUT_ENV,$*) SDC=constraints/$*.$$mode.sdc MODE=$$mode CORNER=$$corner \
	    laypnr -threads $(THREADS) -exit flow/ends.tcl > $(BUILD)/$*/layout/ends_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/layout/ends_$${mode}_$$corner.log; exit 1; }; \
	done; done

# The same on the ECO layouts, with the updated kit's Liberty and, at the top, the lane ECO's views,
# as the ECO's sign-off runs read them. No layout file is a prerequisite, since that would start
# the ECO's stages, so the inputs are checked before the first session.
.PHONY: final-ends-eco
final-ends-eco: $(addprefix final-ends-eco-,$(LAYOUT_LEVELS))

$(addprefix final-ends-eco-,$(LAYOUT_LEVELS)): final-ends-eco-%: flow/ends.tcl tools/final_timing.tcl
	@missing=0; \
	for path in $(ECO_LAYOUT_$*)/final.odb $(ECO_LAYOUT_$*)/final.spef $(ECO_KIT)/kit.tcl \
	  $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(foreach block,$(ECO_BLOCKS_$*),$(ECO_LANE_VIEWS)/$(block)_$(corner).lib)); do \
	  test -s $$path || { echo "final-ends: $$path is missing"; missing=1; }; \
	done; \
	for corner in $(LAYOUT_VIEW_CORNERS); do \
	  ls $(ECO_LIBERTY)/$$corner/*.lib > /dev/null 2>&1 || { echo "final-ends: $(ECO_LIBERTY)/$$corner/*.lib is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@mkdir -p $(ECO_REPORTS_$*)
	@for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_VIEW_CORNERS); do \
	  echo "layout: $* ECO endpoints $$mode $$corner"; \
	  LEVEL=$* LAYOUT_DIR=$(ECO_LAYOUT_$*) BUILD_DIR=$(BUILD) KIT_TCL=$(ECO_KIT)/kit.tcl FINAL_TIMING=tools/final_timing.tcl \
	    SDC=constraints/$*.$$mode.sdc MODE=$$mode CORNER=$$corner ENDS_DIR=$(ECO_REPORTS_$*) \
	    ENDS_LIBERTY="$$(echo $(ECO_LIBERTY)/$$corner/*.lib) $(foreach block,$(ECO_BLOCKS_$*),$(ECO_LANE_VIEWS)/$(block)_$$corner.lib)" \
	    laypnr -threads $(THREADS) -exit flow/ends.tcl > $(ECO_REPORTS_$*)/ends_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_REPORTS_$*)/ends_$${mode}_$$corner.log; exit 1; }; \
	  grep "^ends: " $(ECO_REPORTS_$*)/ends_$${mode}_$$corner.log; \
	done; done

# The floorplan check must fail on a layout that breaks its targets, also when the placed DEF
# and the LEF are named on the command line as for an ECO, and on a missing input
FLOORPLAN_BAD_CASE := tests/cases/floorplan_bad
FLOORPLAN_BAD_FAULTS := "FAIL sram orientation" "FAIL pin sides" "FAIL chain ends"
FLOORPLAN_BAD_LEFS := $(BUILD)/floorplan_bad_lefs.txt

define FLOORPLAN_BAD_RUN
	@python3 scripts/check_floorplan.py --level bin_lane --layout $(FLOORPLAN_BAD_CASE) $(1) \
	  > $(BUILD)/floorplan_bad.log 2>&1; status=$$?; cat $(BUILD)/floorplan_bad.log; \
	  test $$status -eq 1 || { echo "test-floorplan-check: exit $$status, not 1"; exit 1; }; \
	  for fault in $(FLOORPLAN_BAD_FAULTS); do \
	    grep -q "^$$fault" $(BUILD)/floorplan_bad.log || { echo "test-floorplan-check: missed '$$fault'"; exit 1; }; \
	  done
endef

define FLOORPLAN_MISSING_RUN
	@python3 scripts/check_floorplan.py --level bin_lane --layout $(FLOORPLAN_BAD_CASE) $(1) \
	  > $(BUILD)/floorplan_missing.log 2>&1; status=$$?; cat $(BUILD)/floorplan_missing.log; \
	  test $$status -eq 1 && grep -q "^FAIL input: .*absent.* is missing" $(BUILD)/floorplan_missing.log \
	  || { echo "test-floorplan-check: a missing input passed or was not named"; exit 1; }
endef

test-floorplan-check: scripts/check_floorplan.py
	@mkdir -p $(BUILD)
	@echo "test-floorplan-check: bad case"
	$(call FLOORPLAN_BAD_RUN,)
	@echo "test-floorplan-check: bad case with its placed DEF and LEF list named"
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["lefs"]))' \
	  $(FLOORPLAN_BAD_CASE)/settings.json > $(FLOORPLAN_BAD_LEFS)
	$(call FLOORPLAN_BAD_RUN,--placed $(FLOORPLAN_BAD_CASE)/4_3_place.def --lef-list $(FLOORPLAN_BAD_LEFS))
	@echo "test-floorplan-check: missing layout"
	@if python3 scripts/check_floorplan.py --level bin_lane --layout $(FLOORPLAN_BAD_CASE)/absent; then \
	  echo "test-floorplan-check: a missing layout passed"; exit 1; fi
	@echo "test-floorplan-check: missing placed DEF"
	$(call FLOORPLAN_MISSING_RUN,--placed $(FLOORPLAN_BAD_CASE)/absent.def)
	@echo "test-floorplan-check: missing LEF list"
	$(call FLOORPLAN_MISSING_RUN,--lef-list $(FLOORPLAN_BAD_CASE)/absent_lefs.txt)
	@echo "test-floorplan-check: missing LEF"
	$(call FLOORPLAN_MISSING_RUN,--lef $(FLOORPLAN_BAD_CASE)/absent.lef)
	@echo "test-floorplan-check: 6 passed, 0 failed"
