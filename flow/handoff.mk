# Slice abstract for the top, and the top's early sign-off on its netlist

SLICE_ABSTRACT_SOURCE ?= 3_place
SLICE_ABSTRACT_FILE = $(CURDIR)/build/handoff/slice_abstract_ready
SLICE_VIEWS = $(CURDIR)/build/slice_views/$(SLICE_ABSTRACT_SOURCE)
SLICE_VIEWS_RESULTS = $(SLICE_VIEWS)/results/asap7/irt_slice/base

# The views are written from a copy of the stage, one corner per session,
# because with several corners loaded the fast view takes the slow
# clock-to-output and hides hold at the top
.PHONY: slice-abstract top-early-synth
slice-abstract:
	rm -rf $(SLICE_VIEWS)
	mkdir -p $(SLICE_VIEWS_RESULTS)
	cp $(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).odb $(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).sdc $(SLICE_VIEWS_RESULTS)/
	if [ -f $(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).spef ]; then cp $(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).spef $(SLICE_VIEWS_RESULTS)/; fi
	for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_VIEWS) \
	    IRT_ROOT=$(SLICE_ROOT) NUM_CORES=8 ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=$$corner \
	    RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	mkdir -p $(dir $(SLICE_ABSTRACT_FILE))
	printf 'lef = "%s"\nslow_lib = "%s"\nfast_lib = "%s"\ntypical_lib = "%s"\nsource = "%s"\n' \
	  $(SLICE_VIEWS_RESULTS)/irt_slice.lef $(SLICE_VIEWS_RESULTS)/irt_slice_slow.lib $(SLICE_VIEWS_RESULTS)/irt_slice_fast.lib \
	  $(SLICE_VIEWS_RESULTS)/irt_slice_typical.lib $(SLICE_ABSTRACT_SOURCE) > $(SLICE_ABSTRACT_FILE)

top-early-synth: slice-abstract
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/irt_top.toml -j 4 --early build/top/results/asap7/irt_top/base/1_2_yosys.v --out build/top/early_synth \
	  -D slice_views=build/slice_views/$(SLICE_ABSTRACT_SOURCE)/results/asap7/irt_slice/base

# Routed levels, sign-off and hand-off views
.PHONY: slice-final slice-signoff top-final top-signoff signoff views
slice-final: slice-place
	$(SLICE_ORFS) finish

slice-signoff: slice-final
	signoff run signoff/irt_slice.toml -j 8

top-final: slice-final
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_SOURCE=6_final
	$(MAKE) --no-print-directory top-views
	$(TOP_ORFS) finish

top-signoff: top-final
	signoff run signoff/irt_top.toml -j 8

signoff: slice-signoff top-signoff

# Views for the station owner: GDS, LEF, Liberty by corner, netlist, SPEF, SDC
VIEWS = build/views
views: slice-final
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_SOURCE=6_final
	mkdir -p $(VIEWS)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.sdc \
	  $(SLICE_RESULTS)/irt_slice.lef $(SLICE_RESULTS)/irt_slice_slow.lib $(SLICE_RESULTS)/irt_slice_typical.lib \
	  $(SLICE_RESULTS)/irt_slice_fast.lib $(VIEWS)/
