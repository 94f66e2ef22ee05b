# irt_top through placement, on OpenROAD-flow-scripts

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO := $(abspath $(TOP_DIR)/../..)
TOP_WORK ?= $(TOP_REPO)/build/top
# The router's result depends on its thread count, so the top is built at a
# fixed one: R32 was built at 8
TOP_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Slice abstract
# The hand-off file names the slice's LEF and Liberty views. Any of them can
# be given on the command line instead.
SLICE_READY ?= $(TOP_REPO)/build/handoff/slice_abstract_ready
slice_views = $(abspath $(addprefix $(TOP_REPO)/,$(filter-out /%,$(1))) $(filter /%,$(1)))
slice_named = $(call slice_views,$(shell grep -o '[^ ="]*$(1)' $(SLICE_READY) 2>/dev/null))
SLICE_LEF ?= $(firstword $(call slice_named,\.lef))
SLICE_LIBS ?= $(call slice_named,\.lib)
SLICE_SLOW_LIB ?= $(firstword $(filter %slow.lib %WC.lib %SS.lib %ss.lib,$(SLICE_LIBS)) $(SLICE_LIBS))
SLICE_FAST_LIB ?= $(firstword $(filter %fast.lib %BC.lib %FF.lib %ff.lib,$(SLICE_LIBS)) $(SLICE_SLOW_LIB))
SLICE_GDS ?= $(TOP_REPO)/build/slice/results/asap7/irt_slice/base/6_final.gds

# The platform's list bars the scan flops and clock gates, and it overrides
# a design's own list, so ours goes on the command line. DFFHQx4 has no scan
# twin. BUFx2, BUFx3 and BUFx4 are barred from the top's repairs: the
# resizer chained them a few microns apart on the long wires across the L,
# and the results of u_slice5 spent about 590 of their 698 ps in the
# intrinsic delay of 16 such buffers (R40); without them R41b's placement
# needs 8 stages there instead of 11, and its routed base read -9.4 ps where
# R41's read -27.4 ps. Insertions that name their cell keep it.
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  SLICE_LEF=$(SLICE_LEF) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) SLICE_GDS=$(SLICE_GDS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS = $(TOP_WORK)/results/asap7/irt_top/base

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-report top-image top-early \
  check-top-floorplan check-top-floorplan-wrong top-clock-report top-clock-report-wrong \
  check-net-names check-net-names-bad

top-views:
	@test -f "$(SLICE_LEF)" || { echo "irt_top: no slice LEF ($(SLICE_READY))"; exit 1; }
	@test -f "$(SLICE_SLOW_LIB)" || { echo "irt_top: no slice Liberty ($(SLICE_READY))"; exit 1; }
	@echo "irt_top: slice views $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)"

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) floorplan

top-place: top-views
	$(TOP_ORFS) place
	$(MAKE) -f $(TOP_DIR)/top.mk top-report top-image

# Each stage starts from the database that the one before it saved
top-cts: top-views
	$(TOP_ORFS) cts
	$(MAKE) -f $(TOP_DIR)/top.mk top-report TOP_STAGE=4_cts

top-grt: top-views
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(MAKE) -f $(TOP_DIR)/top.mk top-report TOP_STAGE=5_1_grt

# The check that puts the routing layers back after the FastRoute ceiling, on
# a global route with one guide added above M7; passes only when it fails
.PHONY: top-grt-post-wrong
top-grt-post-wrong: top-views
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR)/route_grt_post_wrong.tcl RUN_LOG_NAME_STEM=grt_post_wrong run

top-route: top-views
	$(TOP_ORFS) route
	$(MAKE) -f $(TOP_DIR)/top.mk top-report TOP_STAGE=5_route

top-gds: top-views
	$(TOP_ORFS) finish
	$(MAKE) -f $(TOP_DIR)/top.mk top-report top-image TOP_STAGE=6_final

# Slow-corner timing and slice port budgets of one stage's database
TOP_STAGE ?= 3_place
top-report: top-views
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR)/report.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_report REPORT_STAGE=$(TOP_STAGE) run

top-image:
	IMAGE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb IMAGE_PNG=$(TOP_WORK)/irt_top_$(TOP_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_DIR)/image.tcl

top-early:
	cd $(TOP_REPO) && signoff run signoff/irt_top.toml -j $(TOP_THREADS) --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

TOP_CHECKED ?= $(TOP_RESULTS)/3_place.odb
check-top-floorplan:
	openroad -python -exit $(TOP_REPO)/scripts/check_top_floorplan.py $(TOP_CHECKED) $(TOP_DIR)/config.mk

# The same check on a copy of the placement with one top chain cut, one
# output register out of the east strip, and a copy of the settings that
# route on M8; it passes only when the check fails on all three
TOP_WRONG = $(TOP_WORK)/check
check-top-floorplan-wrong:
	mkdir -p $(TOP_WRONG)
	sed -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' $(TOP_DIR)/config.mk > $(TOP_WRONG)/config.mk
	openroad -no_init -exit -python $(TOP_DIR)/cut_chain.py $(TOP_CHECKED) $(TOP_WRONG)/cut_chain.odb
	@if openroad -python -exit $(TOP_REPO)/scripts/check_top_floorplan.py $(TOP_WRONG)/cut_chain.odb \
	    $(TOP_WRONG)/config.mk > $(TOP_WRONG)/check.log 2>&1; then \
	  cat $(TOP_WRONG)/check.log; echo "check_top_floorplan passed a cut chain and M8"; exit 1; \
	fi
	@grep "^FAIL" $(TOP_WRONG)/check.log
	@grep -q "^FAIL: scan chain 33" $(TOP_WRONG)/check.log && grep -q "^FAIL: flow routes" $(TOP_WRONG)/check.log \
	  && grep -q "^FAIL: output and credit registers in the east strip" $(TOP_WRONG)/check.log
	@echo "check_top_floorplan failed on the cut chain, the moved output register and M8, as it must"

# Clock arrival per level of the tree and skew across the slice boundary, one
# corner a session
TOP_CLOCK_STAGE ?= 4_cts
top-clock-report: top-views
	for corner in WC BC; do \
	  $(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=$(TOP_CLOCK_STAGE)_clock_$$corner \
	    REPORT_STAGE=$(TOP_CLOCK_STAGE) CLOCK_CORNER=$$corner run || exit 1; \
	done

# The same report with a slice view whose clock tree paths are zero, as an
# abstract of the slice before its tree would have; it passes only when the
# report fails on the boundary skew
top-clock-report-wrong: top-views
	mkdir -p $(TOP_WRONG)
	sed -E '/clock_tree_path/,/\}/ s/values\("[0-9.]+"\)/values("0.0")/' $(SLICE_SLOW_LIB) > $(TOP_WRONG)/slice_no_tree.lib
	@if $(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=clock_wrong REPORT_STAGE=$(TOP_CLOCK_STAGE) \
	    CLOCK_CORNER=WC SLICE_SLOW_LIB=$(TOP_WRONG)/slice_no_tree.lib run > $(TOP_WRONG)/clock.log 2>&1; then \
	  echo "clock_report passed a slice without its tree"; exit 1; \
	fi
	@grep "FLW-7152" $(TOP_WRONG)/clock.log
	@echo "clock_report failed on a slice without its tree, as it must"

# Net names against instance names, on the final database, and on the routed
# copy from before the final report's renaming, where it must fail
check-net-names:
	NAMES_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -no_splash -exit $(TOP_REPO)/flow/check_net_names.tcl

check-net-names-bad:
	@if NAMES_ODB=$(TOP_RESULTS)/6_1_fill_routed.odb openroad -no_init -no_splash -exit $(TOP_REPO)/flow/check_net_names.tcl; then \
	  echo "the net name check passed the routed copy"; exit 1; \
	else echo "the net name check failed the routed copy, as it must"; fi

# Slowest clock edges of one stage, on global-route parasitics from the global
# route on (R32: the routed clock nets' misses show there already)
.PHONY: top-clock-slews
top-clock-slews: top-views
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR)/clock_slews.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_clock_slews REPORT_STAGE=$(TOP_STAGE) run
