# Hand-off views of irt_slice and irt_top, base and ECO revisions

VIEWS_HOME ?= $(CURDIR)/build/handoff_views
VIEWS_WORK ?= $(VIEWS_HOME)/work
VIEWS_THREADS ?= 2
VIEWS_REVISIONS ?= base eco
VIEWS_CORNERS = slow typical fast
VIEWS_SCRIPTS = $(CURDIR)/flow/views
VIEWS_INPUTS = 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v

# Routed databases of each level and revision
VIEWS_SLICE_base ?= $(CURDIR)/build/slice/results/asap7/irt_slice/base
VIEWS_SLICE_eco ?= $(CURDIR)/build/slice/results/asap7/irt_slice/eco
VIEWS_TOP_base ?= $(CURDIR)/build/top/results/asap7/irt_top/base
VIEWS_TOP_eco ?= $(CURDIR)/build/top/results/asap7/irt_top/eco

# Slice views that each revision's top was built on
VIEWS_TOP_SLICE_base ?= $(CURDIR)/build/slice_views/6_final/results/asap7/irt_slice/base
VIEWS_TOP_SLICE_eco ?= $(CURDIR)/build/slice_views/eco/results/asap7/irt_slice/base

views_results = $(abspath $(VIEWS_WORK))/results/asap7/$(1)/$(2)
views_folder = $(abspath $(VIEWS_HOME))/$(2)/$(1)

VIEWS_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
  IRT_ROOT=$(CURDIR) WORK_HOME=$(abspath $(VIEWS_WORK)) NUM_CORES=$(VIEWS_THREADS)
VIEWS_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(abspath $(VIEWS_WORK)) NUM_CORES=$(VIEWS_THREADS)

# The top is timed on the slice's Liberty of the same corner. The flow names
# its corners WC and BC, so the three corners are given here by the names
# that the slice's views use.
views_top_slice = SLICE_LEF=$(1)/irt_slice.lef SLICE_SLOW_LIB=$(1)/irt_slice_slow.lib SLICE_FAST_LIB=$(1)/irt_slice_fast.lib \
  'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $(1)/irt_slice_slow.lib' \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(1)/irt_slice_typical.lib' \
  'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $(1)/irt_slice_fast.lib'

# Inputs of one level and revision: $(1) level, $(2) revision, $(3) routed results
define views_inputs
@for file in $(VIEWS_INPUTS); do \
  test -s $(3)/$$file || { echo "$(1) $(2): no routed database $(3)/$$file"; exit 1; }; \
done
rm -rf $(call views_results,$(1),$(2))
mkdir -p $(call views_results,$(1),$(2))
cp $(addprefix $(3)/,$(VIEWS_INPUTS)) $(call views_results,$(1),$(2))/
endef

# Hand-off folder of one level and revision
define views_deliver
rm -rf $(call views_folder,$(1),$(2))
mkdir -p $(call views_folder,$(1),$(2))
cd $(call views_results,$(1),$(2)) && for kind in odb gds v; do cp 6_final.$$kind $(call views_folder,$(1),$(2))/$(1).$$kind; done
cd $(call views_results,$(1),$(2)) && cp $(1).lef $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(call views_folder,$(1),$(2))/
cp constraints/$(1)_*.sdc $(if $(filter eco,$(2)),eco/irt_eco.sdc) $(call views_folder,$(1),$(2))/
endef

.PHONY: views views-base views-eco views-check views-check-bad
views: $(addprefix views-,$(VIEWS_REVISIONS))

views-base views-eco: views-%: views-slice-% views-top-%
	@$(call views_check,$*,$(abspath $(VIEWS_HOME)),$(abspath $(VIEWS_WORK))/check_$*.log)

# Slice: LEF and Liberty as the top reads them, with the slice's own
# abstract script, and parasitics extracted for each corner
VIEWS_SLICE_TARGETS = $(addprefix views-slice-,base eco)
.PHONY: $(VIEWS_SLICE_TARGETS)
$(VIEWS_SLICE_TARGETS): views-slice-%:
	$(call views_inputs,irt_slice,$*,$(abspath $(VIEWS_SLICE_$*)))
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_SLICE_ORFS) FLOW_VARIANT=$* CORNERS=$$corner RUN_SCRIPT=$(VIEWS_SCRIPTS)/extract.tcl \
	    RUN_LOG_NAME_STEM=extract_$$corner run || exit 1; \
	  $(VIEWS_SLICE_ORFS) FLOW_VARIANT=$* CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    RUN_SCRIPT=$(CURDIR)/flow/slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	$(call views_deliver,irt_slice,$*)

# Top: LEF over the L and Liberty from the functional mode
VIEWS_TOP_TARGETS = $(addprefix views-top-,base eco)
.PHONY: $(VIEWS_TOP_TARGETS)
$(VIEWS_TOP_TARGETS): views-top-%:
	@for corner in $(VIEWS_CORNERS); do \
	  test -s $(abspath $(VIEWS_TOP_SLICE_$*))/irt_slice_$$corner.lib || \
	    { echo "irt_top $*: no slice view $(abspath $(VIEWS_TOP_SLICE_$*))/irt_slice_$$corner.lib"; exit 1; }; \
	done
	$(call views_inputs,irt_top,$*,$(abspath $(VIEWS_TOP_$*)))
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_TOP_ORFS) FLOW_VARIANT=$* CORNERS=$$corner $(call views_top_slice,$(abspath $(VIEWS_TOP_SLICE_$*))) \
	    RUN_SCRIPT=$(VIEWS_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=extract_$$corner run || exit 1; \
	  $(VIEWS_TOP_ORFS) FLOW_VARIANT=$* CORNERS=$$corner $(call views_top_slice,$(abspath $(VIEWS_TOP_SLICE_$*))) \
	    VIEWS_SDC=$(CURDIR)/constraints/irt_top_func.sdc \
	    RUN_SCRIPT=$(VIEWS_SCRIPTS)/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	$(call views_deliver,irt_top,$*)

# Completeness of the hand-off folders of revisions $(1) under $(2), logged
# to $(3), one session each. A folder passes only on its closing line, so
# that a session that stops early fails.
VIEWS_CHECK = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/check.tcl
views_check = mkdir -p $(dir $(3)) && rm -f $(3) && status=0 && \
  for revision in $(1); do for level in irt_slice irt_top; do \
    VIEWS_FOLDER=$(2)/$$revision/$$level VIEWS_LEVEL=$$level VIEWS_REVISION=$$revision \
      VIEWS_HIGHEST_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$${level\#irt_}/config.mk) \
      $(VIEWS_CHECK) >> $(3) 2>&1 \
      && grep -q "^VIEWS PASS $$revision $$level: 0 failed" $(3) || status=1; \
  done; done; grep "^VIEWS" $(3); exit $$status

views-check:
	@$(call views_check,$(VIEWS_REVISIONS),$(abspath $(VIEWS_HOME)),$(abspath $(VIEWS_WORK))/check.log)

# The same check on copies of the base folders with the fast SPEF removed,
# a pin dropped from the typical Liberty, the slice's LEF 1 nm too tall and
# the top's notch obstructed on M4. It passes only when the check fails on
# all four.
VIEWS_BAD = $(abspath $(VIEWS_WORK))/bad
views-check-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/base/irt_slice $(VIEWS_BAD)/base/irt_top
	ln -s $(call views_folder,irt_slice,base)/* $(VIEWS_BAD)/base/irt_slice/
	ln -s $(call views_folder,irt_top,base)/* $(VIEWS_BAD)/base/irt_top/
	rm $(VIEWS_BAD)/base/irt_slice/irt_slice_fast.spef $(VIEWS_BAD)/base/irt_slice/irt_slice_typical.lib \
	  $(VIEWS_BAD)/base/irt_slice/irt_slice.lef $(VIEWS_BAD)/base/irt_top/irt_top.lef
	sed '/^    pin("res_credit") {/,/^    }/d' $(call views_folder,irt_slice,base)/irt_slice_typical.lib \
	  > $(VIEWS_BAD)/base/irt_slice/irt_slice_typical.lib
	sed -E 's/^(  SIZE [0-9.]+ BY [0-9.]+) ;/\11 ;/' $(call views_folder,irt_slice,base)/irt_slice.lef \
	  > $(VIEWS_BAD)/base/irt_slice/irt_slice.lef
	sed '/^    LAYER M4 ;/a\     RECT  219.888 200.07 439.776 400.14 ;' $(call views_folder,irt_top,base)/irt_top.lef \
	  > $(VIEWS_BAD)/base/irt_top/irt_top.lef
	@if ( $(call views_check,base,$(VIEWS_BAD),$(VIEWS_BAD)/check.log) ) > $(VIEWS_BAD)/run.log 2>&1; then \
	  cat $(VIEWS_BAD)/run.log; echo "views-check passed the damaged folders"; exit 1; \
	fi
	@grep "^VIEWS FAIL" $(VIEWS_BAD)/check.log
	@grep -q "^VIEWS FAIL base irt_slice irt_slice_fast.spef missing" $(VIEWS_BAD)/check.log \
	  && grep -q "^VIEWS FAIL base irt_slice irt_slice_typical.lib cell irt_slice, 528 signal pins" $(VIEWS_BAD)/check.log \
	  && grep -q "^VIEWS FAIL base irt_slice irt_slice.lef SIZE" $(VIEWS_BAD)/check.log \
	  && grep -q "^VIEWS FAIL base irt_top irt_top.lef shapes outside the die's outline" $(VIEWS_BAD)/check.log
	@echo "views-check failed on the missing SPEF, the dropped pin, the slice's size and the obstructed notch, as it must"
