# Oswego-IRT implementation

.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/own.mk
include flow/handoff.mk
-include flow/pins.mk
-include eco/eco.mk
include flow/views.mk

# Landing checks
.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: help
help:
	@echo "slice: slice-synth slice-floorplan slice-gpl slice-place slice-final slice-repair slice-signoff slice-early slice-abstract slice-eco-count check-floorplan check-floorplan-wrong"
	@echo "top: top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-repair top-report top-early top-final top-signoff top-eco-count top-grt-post-wrong check-top-floorplan check-net-names check-net-names-bad top-clock-slews"
	@echo "both levels: signoff flat-timing flat-timing-bad flat-timing-eco flat-timing-eco-bad own-checks own-checks-bad own-checks-eco own-checks-eco-bad ci"
	@echo "views: views views-base views-eco views-slice-base views-top-base views-slice-eco views-top-eco views-check views-check-bad"
	@echo "pins: pin-order pin-order-check pin-order-check-bad"
	@echo "ECO revision: slice-eco slice-eco-views slice-eco-signoff top-eco top-eco-finish top-eco-signoff eco-signoff top-eco-slew top-eco-slew-bad"
