# Oswego-IRT implementation

.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/own.mk
include flow/handoff.mk

# Landing checks
.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: help
help:
	@echo "slice: slice-synth slice-floorplan slice-gpl slice-place slice-early check-floorplan check-floorplan-wrong"
