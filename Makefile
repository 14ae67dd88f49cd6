# Caribou-BIN build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export THREADS

include tools/*.mk
-include formal/model.mk

.PHONY: help
help:
	@echo "make test       testbench on the RTL, as CI runs it"
	@echo "make synth      synthesis of both levels"
	@echo "make place      both levels through placement"
	@echo "make model      protocol model checks (outside CI)"
