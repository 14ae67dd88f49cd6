# Caribou-BIN build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export THREADS

# Post-ECO layouts, views, Liberty and sign-off runs, which the -eco checks read
ECO_LAYOUT_bin_lane ?= $(BUILD)/bin_lane/eco
ECO_LAYOUT_caribou_bin ?= $(BUILD)/caribou_bin/eco
ECO_LANE_VIEWS ?= $(ECO_LAYOUT_bin_lane)/views
ECO_LIBERTY ?= $(BUILD)/kit_update/lib_eco
ECO_SIGNOFF_bin_lane ?= $(BUILD)/signoff/bin_lane_eco
ECO_SIGNOFF_caribou_bin ?= $(BUILD)/signoff/caribou_bin_eco
# Work folders of the post-ECO checks (flat timing, scan flush, four-state check)
ECO_CHECKS_ROOT ?= $(BUILD)

# Endpoint reports of the ECO layouts and their comparison with sign-off
ECO_REPORTS_bin_lane ?= $(ECO_LAYOUT_bin_lane)/reports
ECO_REPORTS_caribou_bin ?= $(ECO_LAYOUT_caribou_bin)/reports

include flow/kit_update.mk
include flow/handoff.mk
include eco/eco.mk
include tools/*.mk
include tb/bench.mk
include scripts/checks.mk
-include formal/model.mk

.PHONY: help test
help:
	@echo "make test       testbench on the RTL, as CI runs it"
	@echo "make synth      synthesis of both levels"
	@echo "make place      both levels through placement"
	@echo "make model      protocol model checks (outside CI)"
	@echo "make kit-update the updated kit for the ECO, in build/kit_update"
	@echo "make eco-bin_lane the lane's kit-update ECO, in build/bin_lane/eco"
	@echo "make handoff    both levels' layouts, views and sign-off reports for the chip team, in build/handoff"
	@echo "make pin-map    the pin map of the integration notes, from the routed top and the lane's LEF"
	@echo "make eco-checks the own checks on both ECO layouts"
	@echo "make eco-caribou_bin the top's kit-update ECO on the lane's, in build/caribou_bin/eco"

# Run what CI runs before sign-off: model, vectors, file lists, bench and the own checks' tests.
# The drain over full and empty groups runs last, so that its miss stops nothing else.
test: model-test vectors-check bench-files-check bench test-drain-returns test-probe-drain test-floorplan-check test-route-check test-ir-sum test-kit-update test-compare-timing test-count-placed \
      test-compare-builds test-handoff test-pin-map test-eco-checks test-check-views test-drain-groups
