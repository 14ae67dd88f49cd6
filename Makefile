# Caribou-BIN build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export THREADS

include flow/kit_update.mk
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
	@echo "make eco-caribou_bin the top's kit-update ECO on the lane's, in build/caribou_bin/eco"

# Run what CI runs before sign-off: model, vectors, file lists, bench and the own checks' tests
test: model-test vectors-check bench-files-check bench test-probe-drain test-floorplan-check test-route-check test-ir-sum test-kit-update test-compare-timing test-count-placed \
      test-compare-builds
