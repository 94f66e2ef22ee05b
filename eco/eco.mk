# ECO revision of the slice and the top, on each level's routed base

ECO_ROOT := $(CURDIR)
ECO_VARIANT = eco
ECO_THREADS ?= 4
# The top's revision routes at the top's own thread count
ECO_TOP_THREADS ?= 8
ECO_SDC = $(ECO_ROOT)/eco/irt_eco.sdc
ECO_REPAIR_SCRIPT ?= $(ECO_ROOT)/flow/post_route_repair.tcl

ECO_SLICE_WORK ?= $(ECO_ROOT)/build/slice
ECO_SLICE_BASE = $(abspath $(ECO_SLICE_WORK))/results/asap7/irt_slice/base
ECO_SLICE_RESULTS = $(abspath $(ECO_SLICE_WORK))/results/asap7/irt_slice/$(ECO_VARIANT)
ECO_TOP_WORK ?= $(ECO_ROOT)/build/top
ECO_TOP_BASE = $(abspath $(ECO_TOP_WORK))/results/asap7/irt_top/base
ECO_TOP_RESULTS = $(abspath $(ECO_TOP_WORK))/results/asap7/irt_top/$(ECO_VARIANT)

# Repair margins
# Slew is repaired to 2% under the 75 ps limit, because the new nets are
# timed from placement until they are routed. On R27's slice 6 pins were over
# 75 ps at SS and 153 over 72 ps, so a wider margin costs changes quickly.
# Hold gets 15 ps beyond its 10 ps uncertainty, which the reroute of the
# changed nets may take back in part, and setup repair stops at 5 ps.
ECO_SLEW_MARGIN ?= 2
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 15
# An input port whose load reads over the slew target gets a buffer at its
# pin, since the port's driver is the constraints' own
ECO_INPUT_SLEW ?= 73.5

# The stage reads the base's final database, constraints and parasitics, adds
# the revision's constraints, and writes 6_1_fill of its own flow variant, so
# the base stays as it is. REPAIR_CLOCK_SLEW is cleared because the clock
# tree is frozen, and REPAIR_KEEP_PLACEMENT keeps every cell of the base in
# its place.
# The revision's constraints hold the data paths to 75 ps and leave the
# levels' design-wide 100 ps (ECO_DESIGN_SLEW) on the frozen clock tree. The
# resizer takes no limit that names clocks, so the repair works to 75 ps on
# the whole design and sets the 100 ps again before it writes the
# constraints (REPAIR_DESIGN_SLEW in flow/post_route_repair.tcl).
ECO_DESIGN_SLEW ?= 100
ECO_REPAIR_ARGS = REPAIR_ODB=$(1)/6_final.odb REPAIR_SDC=$(1)/6_final.sdc REPAIR_SPEF=$(1)/6_final.spef REPAIR_TCL=$(ECO_SDC) \
  REPAIR_CLOCK_SLEW= REPAIR_KEEP_PLACEMENT=1 REPAIR_SLEW_LIMIT=75 REPAIR_DESIGN_SLEW=$(ECO_DESIGN_SLEW) SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(ECO_HOLD_MARGIN) REPAIR_INPUT_SLEW=$(ECO_INPUT_SLEW) \
  RUN_SCRIPT=$(ECO_REPAIR_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco

# A second round on the first one's routed result and extracted parasitics,
# when the first one's final report leaves anything to repair
# (scripts/repair_met.py): the first round times its new nets from placement,
# and the legalizer may move its new cells. On R43's slice it moved them up to
# 16.6 um, and three pins in u_match came back at 79.0 ps against 75 ps.
# $(1) results folder, $(2) logs folder, $(3) make command of the level
ECO_ROUND2 = $(PYTHON_EXE) scripts/repair_met.py $(2)/6_report.json > $(2)/6_0_eco_met_round1.txt; met=$$?; \
  cat $(2)/6_0_eco_met_round1.txt; \
  if [ $$met -eq 0 ]; then echo "nothing left to repair after the ECO's first round"; exit 0; fi; \
  if [ $$met -ne 1 ]; then echo "the final report of the ECO's first round cannot be read"; exit 1; fi; \
  mkdir -p $(1)/round1 && cp $(1)/6_1_fill.odb $(1)/round1/6_final.odb && cp $(1)/6_1_fill.sdc $(1)/round1/6_final.sdc \
    && cp $(1)/6_final.spef $(1)/round1/6_final.spef || exit 1; \
  $(3) $(call ECO_REPAIR_ARGS,$(1)/round1) RUN_LOG_NAME_STEM=6_0_eco_round2

ECO_BASE_FILES = 6_final.odb 6_final.sdc 6_final.spef

.PHONY: slice-eco slice-eco-signoff slice-eco-views top-eco top-eco-signoff eco-signoff

# Slice
ECO_SLICE_ORFS = $(SLICE_ORFS_ROUTED) WORK_HOME=$(abspath $(ECO_SLICE_WORK)) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SLICE_LOGS = $(abspath $(ECO_SLICE_WORK))/logs/asap7/irt_slice/$(ECO_VARIANT)

slice-eco:
	@for file in $(ECO_BASE_FILES); do \
	  test -f $(ECO_SLICE_BASE)/$$file || { echo "irt_slice: no routed base $(ECO_SLICE_BASE)/$$file"; exit 1; }; \
	done
	rm -rf $(ECO_SLICE_RESULTS)
	$(ECO_SLICE_ORFS) $(call ECO_REPAIR_ARGS,$(ECO_SLICE_BASE)) run
	$(ECO_SLICE_ORFS) do-6_report
	@$(call ECO_ROUND2,$(ECO_SLICE_RESULTS),$(ECO_SLICE_LOGS),$(ECO_SLICE_ORFS)) run && $(ECO_SLICE_ORFS) do-6_report
	$(ECO_SLICE_ORFS) do-gds

$(ECO_SLICE_RESULTS)/6_final.gds: $(ECO_SLICE_BASE)/6_final.odb
	$(MAKE) --no-print-directory slice-eco

slice-eco-signoff: $(ECO_SLICE_RESULTS)/6_final.gds
	signoff run signoff/irt_slice_eco.toml -j $(ECO_THREADS) -D work=$(ECO_SLICE_WORK)

# Views of the revised slice for the top, one corner per session, as
# slice-abstract writes the base's, in a folder of their own
ECO_SLICE_VIEWS ?= $(ECO_ROOT)/build/slice_views/$(ECO_VARIANT)
ECO_VIEWS_RESULTS = $(abspath $(ECO_SLICE_VIEWS))/results/asap7/irt_slice/base

slice-eco-views: $(ECO_SLICE_RESULTS)/6_final.gds
	rm -rf $(ECO_SLICE_VIEWS)
	mkdir -p $(ECO_VIEWS_RESULTS)
	cp $(addprefix $(ECO_SLICE_RESULTS)/,$(ECO_BASE_FILES)) $(ECO_VIEWS_RESULTS)/
	for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(abspath $(ECO_SLICE_VIEWS)) \
	    IRT_ROOT=$(SLICE_ROOT) NUM_CORES=$(ECO_THREADS) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	    RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# Top, on the revised slice's views and GDS. Its reroute keeps to M2 to M7
# (REPAIR_ROUTE_LAYERS), as the base's repair does: a trial on R34 without it
# left 31 nets on M8. Violations that its route leaves are routed again
# (flow/route_clean.tcl), as at the base: the same trial left three.
ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/top/config.mk \
  WORK_HOME=$(abspath $(ECO_TOP_WORK)) NUM_CORES=$(ECO_TOP_THREADS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SLICE_LEF=$(ECO_VIEWS_RESULTS)/irt_slice.lef SLICE_SLOW_LIB=$(ECO_VIEWS_RESULTS)/irt_slice_slow.lib \
  SLICE_FAST_LIB=$(ECO_VIEWS_RESULTS)/irt_slice_fast.lib SLICE_GDS=$(ECO_SLICE_RESULTS)/6_final.gds

ECO_TOP_LOGS = $(abspath $(ECO_TOP_WORK))/logs/asap7/irt_top/$(ECO_VARIANT)
# The clean-up lays a second keep-off strip, 20 nm wide and 80 nm west of
# the notch's west edge (flow/route_clean.tcl): each round of the top's first
# ECO run on R44 left one M6 line end 69 nm from the notch, against 72 nm for
# wide metal, and the reroute put it back in the same place. The strip stays
# in the database for the later rounds.
ECO_NOTCH_SETBACK ?= 0.020 0.080
ECO_TOP_CLEAN = $(ECO_TOP_ORFS) CLEAN_ODB=$(ECO_TOP_RESULTS)/6_1_fill.odb CLEAN_SDC=$(ECO_TOP_RESULTS)/6_1_fill.sdc \
  CLEAN_NOTCH_SETBACK="$(ECO_NOTCH_SETBACK)" \
  CLEAN_DRC=$(abspath $(ECO_TOP_WORK))/reports/asap7/irt_top/$(ECO_VARIANT)/repair_route_drc.rpt \
  RUN_SCRIPT=$(ECO_ROOT)/flow/route_clean.tcl RUN_LOG_NAME_STEM=6_0_clean run

# Nets whose routed length makes the slew are split half way along their
# routes (flow/route_split.tcl) before the resizer's own repair, which times
# its new nets from placement: on R43's base the nets round u_slice7's east
# edge came back from each repair round at 118 to 156 um.
ECO_TOP_SPLIT_SLEW ?= $(ECO_INPUT_SLEW)

top-eco: slice-eco-views
	@for file in $(ECO_BASE_FILES); do \
	  test -f $(ECO_TOP_BASE)/$$file || { echo "irt_top: no routed base $(ECO_TOP_BASE)/$$file"; exit 1; }; \
	done
	rm -rf $(ECO_TOP_RESULTS)
	$(ECO_TOP_ORFS) $(call ECO_REPAIR_ARGS,$(ECO_TOP_BASE)) REPAIR_ROUTE_LAYERS=1 REPAIR_SIGNAL_RC="$(TOP_REPAIR_SIGNAL_RC)" \
	  REPAIR_ROUTE_SPLIT=$(ECO_TOP_SPLIT_SLEW) run
	$(MAKE) --no-print-directory top-eco-finish

# Everything after the first round's repair and route, which a run stopped
# later resumes from. 6_1_fill.cleaned holds the checksum of the first
# round's cleaned database, so a resumed run does not route it again.
.PHONY: top-eco-finish
top-eco-finish:
	test -f $(ECO_TOP_RESULTS)/6_1_fill.odb
	if [ -f $(ECO_TOP_RESULTS)/6_1_fill.cleaned ] && md5sum --status -c $(ECO_TOP_RESULTS)/6_1_fill.cleaned; then \
	  echo "irt_top: the first round's route is cleaned already"; \
	else \
	  $(ECO_TOP_CLEAN) && md5sum $(ECO_TOP_RESULTS)/6_1_fill.odb > $(ECO_TOP_RESULTS)/6_1_fill.cleaned; \
	fi
	$(ECO_TOP_ORFS) do-6_report
	@$(call ECO_ROUND2,$(ECO_TOP_RESULTS),$(ECO_TOP_LOGS),$(ECO_TOP_ORFS)) REPAIR_ROUTE_LAYERS=1 \
	  REPAIR_SIGNAL_RC="$(TOP_REPAIR_SIGNAL_RC)" REPAIR_ROUTE_SPLIT=$(ECO_TOP_SPLIT_SLEW) run && $(ECO_TOP_CLEAN) && $(ECO_TOP_ORFS) do-6_report
	$(ECO_TOP_ORFS) do-gds

# The top's levels check needs the revised slice's own sign-off first
top-eco-signoff: top-eco slice-eco-signoff
	signoff run signoff/irt_top_eco.toml -j $(ECO_TOP_THREADS) -D work=$(ECO_TOP_WORK) \
	  -D slice_work=$(ECO_SLICE_RESULTS) -D slice_views=$(ECO_VIEWS_RESULTS)

eco-signoff: slice-eco-signoff top-eco-signoff

# Transition of the top's revision on signal nets and on the clock tree
# apart (scripts/own/signal_slew.tcl), at SS, TT and FF in both modes, on the
# flow's own parasitics. The sign-off command's timer holds every pin of the
# propagated clock tree to the data paths' 75 ps, which the frozen tree
# cannot meet, so this check stands in for its transition item at the top.
# The must-fail run reads the base, routed to 100 ps.
ECO_SLEW_DIR = $(abspath $(ECO_TOP_WORK))/own_slew
ECO_SLEW_RUN = $(ECO_TOP_ORFS) WORK_HOME=$(ECO_SLEW_DIR) NUM_CORES=2 \
  TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(ECO_VIEWS_RESULTS)/irt_slice_typical.lib' \
  OWN_SIGNAL_SLEW=75 OWN_CLOCK_SLEW=$(ECO_DESIGN_SLEW) RUN_SCRIPT=$(ECO_ROOT)/scripts/own/signal_slew.tcl
# $(1) results folder, $(2) log stem
ECO_SLEW = status=0; for corner in WC TC BC; do for mode in func shift; do \
    $(ECO_SLEW_RUN) CORNERS=$$corner OWN_ODB=$(1)/6_final.odb OWN_SPEF=$(1)/6_final.spef \
      OWN_SDC="$(ECO_ROOT)/constraints/irt_top_$$mode.sdc $(ECO_SDC)" RUN_LOG_NAME_STEM=$(2)_$${corner}_$$mode run \
      > /dev/null 2>&1 || status=1; \
    grep -h "^SLEW " $(ECO_SLEW_DIR)/logs/asap7/irt_top/$(ECO_VARIANT)/$(2)_$${corner}_$$mode.log \
      || { echo "SLEW $$corner $$mode no result"; status=1; }; \
  done; done

.PHONY: top-eco-slew top-eco-slew-bad
top-eco-slew:
	@$(call ECO_SLEW,$(ECO_TOP_RESULTS),slew); exit $$status

top-eco-slew-bad:
	@$(call ECO_SLEW,$(ECO_TOP_BASE),slew_bad) > $(ECO_SLEW_DIR)/bad.txt; cat $(ECO_SLEW_DIR)/bad.txt; \
	if [ $$status -eq 0 ]; then echo "the transition check passed the base"; exit 1; fi; \
	grep -q "^SLEW FAIL" $(ECO_SLEW_DIR)/bad.txt || { echo "the transition check stopped without a verdict"; exit 1; }; \
	echo "the transition check failed on the base, as it must"
