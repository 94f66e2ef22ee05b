# irt_top through placement, on OpenROAD-flow-scripts

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO := $(abspath $(TOP_DIR)/../..)
TOP_WORK ?= $(TOP_REPO)/build/top
TOP_THREADS ?= 4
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

# The platform's list bars the scan flops and clock gates, and it overrides
# a design's own list, so ours goes on the command line. DFFHQx4 has no scan
# twin.
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  SLICE_LEF=$(SLICE_LEF) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS = $(TOP_WORK)/results/asap7/irt_top/base

.PHONY: top-views top-synth top-floorplan top-place top-report top-image top-early check-top-floorplan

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

# Slow-corner timing and slice port arrivals of the placed top
top-report: top-views
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR)/report.tcl RUN_LOG_NAME_STEM=3_report run

top-image:
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(TOP_WORK)/irt_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_DIR)/image.tcl

top-early:
	cd $(TOP_REPO) && signoff run signoff/irt_top.toml -j $(TOP_THREADS) --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

check-top-floorplan:
	openroad -python -exit $(TOP_REPO)/scripts/check_top_floorplan.py \
	  $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/config.mk
