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

# Routed levels and sign-off
.PHONY: slice-final slice-signoff top-final top-signoff signoff
slice-final: slice-place
	$(SLICE_ORFS) cts
	$(SLICE_ORFS_ROUTED) finish
	$(MAKE) --no-print-directory slice-repair

# Post-route repair on the routed database, as a stage of its own: the
# routed database, its constraints and parasitics are kept as *_routed, the
# repair writes 6_1_fill again, and the final report and GDS are redone from
# it. A rerun starts again from the routed copy, unless the route itself was
# redone since: 6_1_fill.repair holds the checksum of the repair's own database.
REPAIR_KEEP = if [ -f $(1)/6_1_fill.repair ] && md5sum --status -c $(1)/6_1_fill.repair; then :; else \
  cp $(1)/6_1_fill.odb $(1)/6_1_fill_routed.odb && cp $(1)/6_1_fill.sdc $(1)/6_1_fill_routed.sdc \
  && cp $(1)/6_final.spef $(1)/6_final_routed.spef; fi
REPAIR_ARGS = REPAIR_ODB=$(1)/6_1_fill_routed.odb REPAIR_SDC=$(1)/6_1_fill_routed.sdc REPAIR_SPEF=$(1)/6_final_routed.spef \
  RUN_SCRIPT=$(CURDIR)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=6_0_repair
# Clock nets whose slowest load passes this edge (ps, slow corner) are split
SLICE_REPAIR_CLOCK_SLEW ?= 55
# At the top only the nets over 80 ps are split: splitting the trunk's nets
# at 55 ps put u_slice6's clock 156 ps later after the reroute (R32)
TOP_REPAIR_CLOCK_SLEW ?= 80
# Hold is repaired to 25 ps. The route after the repair took up to 18 ps from
# it: at 15 ps an SRAM write-data input of R27 came back 2.8 ps short at FF.
REPAIR_HOLD_MARGIN ?= 25

.PHONY: slice-repair top-repair top-clean
slice-repair:
	$(call REPAIR_KEEP,$(SLICE_RESULTS))
	$(SLICE_ORFS_ROUTED) $(call REPAIR_ARGS,$(SLICE_RESULTS)) REPAIR_CLOCK_SLEW=$(SLICE_REPAIR_CLOCK_SLEW) \
	  REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) run
	md5sum $(SLICE_RESULTS)/6_1_fill.odb > $(SLICE_RESULTS)/6_1_fill.repair
	$(SLICE_ORFS_ROUTED) do-6_report do-gds
	$(MAKE) --no-print-directory slice-repair-round2

# A second round on the first one's routed result and extracted parasitics,
# when its final report leaves anything to repair (scripts/repair_met.py).
# The first round times its own nets from placement, and on R43's slice its
# reroute took 30 ps of the 25 ps hold margin on the header inputs and left
# a reset path 0.4 ps short. The second round splits no clock net, since
# the first one made the splits and a new split would move clock arrivals
# under its hold fixes.
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/irt_slice/base
.PHONY: slice-repair-round2
slice-repair-round2:
	@$(PYTHON_EXE) scripts/repair_met.py $(SLICE_LOGS)/6_report.json > $(SLICE_LOGS)/6_0_repair_met_round1.txt; met=$$?; \
	cat $(SLICE_LOGS)/6_0_repair_met_round1.txt; \
	if [ $$met -eq 0 ]; then echo "irt_slice: nothing left to repair after round 1"; exit 0; fi; \
	if [ $$met -ne 1 ]; then echo "irt_slice: the final report of round 1 cannot be read"; exit 1; fi; \
	cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_1_fill_round1.odb && \
	  cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_RESULTS)/6_1_fill_round1.sdc && \
	  cp $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final_round1.spef || exit 1; \
	$(SLICE_ORFS_ROUTED) REPAIR_ODB=$(SLICE_RESULTS)/6_1_fill_round1.odb REPAIR_SDC=$(SLICE_RESULTS)/6_1_fill_round1.sdc \
	  REPAIR_SPEF=$(SLICE_RESULTS)/6_final_round1.spef RUN_SCRIPT=$(CURDIR)/flow/post_route_repair.tcl \
	  RUN_LOG_NAME_STEM=6_0_repair_round2 REPAIR_CLOCK_SLEW= REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) run || exit 1; \
	md5sum $(SLICE_RESULTS)/6_1_fill.odb > $(SLICE_RESULTS)/6_1_fill.repair; \
	$(SLICE_ORFS_ROUTED) do-6_report do-gds

# The top's repair runs up to TOP_REPAIR_ROUNDS rounds, each later one on the
# round before's routed result and extracted parasitics: a round times the
# nets that it makes from placement, and R33's final report after one round
# read setup -78 ps and 331 slow pins where the round had expected +20 ps and
# one. Each round gained about 20 ps of setup (R33, R34). A round whose final
# report has nothing left to repair ends the rounds (scripts/repair_met.py).
# The rounds estimate their own nets at the resistance that the router gave
# nets of 20 to 50 um on R36 (34.2 ohm/um, 0.185 fF/um): the top's M4/M5
# estimate is 1.73 times too low for them (flow/post_route_repair.tcl).
# R43's third round left 15 pins over 100 ps (up to 163.8 ps), each on a
# 61 um net that its new buffers drive across a slice row, so a fourth may
# run; the fourth rebuffered the same nets and left 9 (up to 186.0 ps).
TOP_REPAIR_ROUNDS ?= 4
TOP_REPAIR_SIGNAL_RC ?= 0.0342 0.185
# A round's detailed route stops after TOP_REPAIR_ROUTE_PASSES passes.
TOP_REPAIR_ROUTE_PASSES ?= 24
TOP_REPAIR_ARGS = REPAIR_CLOCK_SLEW=$(TOP_REPAIR_CLOCK_SLEW) REPAIR_CLOCK_FEED=1 REPAIR_ROUTE_LAYERS=1 \
  REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) REPAIR_SIGNAL_RC="$(TOP_REPAIR_SIGNAL_RC)" \
  REPAIR_ROUTE_END_ITER=$(TOP_REPAIR_ROUTE_PASSES) RUN_SCRIPT=$(CURDIR)/flow/post_route_repair.tcl
TOP_LOGS = $(TOP_WORK)/logs/asap7/irt_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/irt_top/base
# Each round is kept with its inputs' checksum (6_1_fill_roundN.stamp: the
# round's database, constraints and parasitics, the repair's scripts and its
# settings), so a rerun keeps the rounds whose inputs are unchanged and goes
# on from the first one that changed. 6_1_fill.repaired lists the checksums
# of every database that the repair wrote as 6_1_fill.odb: any other
# 6_1_fill.odb is a new route, which becomes the routed copy.
# 6_1_fill_roundN.clear collects the pins on which a round's detailed route
# stopped (DRT-1231) under the same checksum, so that a rerun of an
# unfinished round clears around them at once (flow/post_route_repair.tcl).
# A new round's file starts with the pins of the rounds before it, because
# both rounds of R42 stopped on the same scan pin.
TOP_REPAIR_SCRIPTS = flow/post_route_repair.tcl flow/clear_wires.tcl flow/unique_names.tcl flow/top/grt_pre.tcl \
  flow/top/notch_keepoff.tcl
top_sum = md5sum < $(1) | cut -d' ' -f1
top-repair:
	@if [ -f $(TOP_RESULTS)/6_1_fill.repaired ] && \
	    grep -qx "$$($(call top_sum,$(TOP_RESULTS)/6_1_fill.odb))" $(TOP_RESULTS)/6_1_fill.repaired; then \
	  echo "irt_top: 6_1_fill.odb is the repair's own; the routed copy stays"; \
	else \
	  echo "irt_top: 6_1_fill.odb is a new route and becomes the routed copy"; \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_routed.odb && cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_1_fill_routed.sdc \
	    && cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_routed.spef || exit 1; \
	  rm -f $(TOP_RESULTS)/6_1_fill.repaired; \
	fi
	@odb=$(TOP_RESULTS)/6_1_fill_routed.odb; sdc=$(TOP_RESULTS)/6_1_fill_routed.sdc; spef=$(TOP_RESULTS)/6_final_routed.spef; \
	stem=6_0_repair; round=1; last=0; \
	while [ $$round -le $(TOP_REPAIR_ROUNDS) ]; do \
	  kept=$(TOP_RESULTS)/6_1_fill_round$$round; \
	  stamp="$$(cat $$odb $$sdc $$spef $(TOP_REPAIR_SCRIPTS) | md5sum | cut -d' ' -f1) $$(echo '$(TOP_REPAIR_ARGS)' | md5sum | cut -d' ' -f1)"; \
	  if [ -f $$kept.stamp ] && [ "$$(cat $$kept.stamp)" = "$$stamp" ] && [ -f $$kept.odb ] && [ -f $$kept.json ]; then \
	    echo "irt_top: repair round $$round kept, its inputs unchanged"; \
	  else \
	    rm -f $$kept.stamp; \
	    if [ -f $$kept.clear ] && [ "$$(head -n 1 $$kept.clear)" != "# $$stamp" ]; then rm -f $$kept.clear; fi; \
	    if [ ! -f $$kept.clear ]; then \
	      echo "# $$stamp" > $$kept.clear; \
	      earlier=1; while [ $$earlier -lt $$round ]; do \
	        grep -hv '^#' $(TOP_RESULTS)/6_1_fill_round$$earlier.clear >> $$kept.clear 2>/dev/null; \
	        earlier=$$((earlier + 1)); \
	      done; \
	    fi; \
	    echo "irt_top: repair round $$round"; \
	    $(TOP_ORFS) REPAIR_ODB=$$odb REPAIR_SDC=$$sdc REPAIR_SPEF=$$spef RUN_LOG_NAME_STEM=$$stem $(TOP_REPAIR_ARGS) \
	      REPAIR_CLEAR_FILE=$$kept.clear run || exit 1; \
	    $(call top_sum,$(TOP_RESULTS)/6_1_fill.odb) >> $(TOP_RESULTS)/6_1_fill.repaired; \
	    $(TOP_ORFS) do-6_report || exit 1; \
	    cp $(TOP_RESULTS)/6_1_fill.odb $$kept.odb && cp $(TOP_RESULTS)/6_1_fill.sdc $$kept.sdc \
	      && cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_round$$round.spef \
	      && cp $(TOP_LOGS)/6_report.json $$kept.json \
	      && cp $(TOP_REPORTS)/repair_route_drc.rpt $(TOP_REPORTS)/repair_route_drc_round$$round.rpt || exit 1; \
	    echo "$$stamp" > $$kept.stamp; \
	  fi; \
	  last=$$round; \
	  $(PYTHON_EXE) scripts/repair_met.py $$kept.json > $(TOP_LOGS)/6_0_repair_met_round$$round.txt; met=$$?; \
	  cat $(TOP_LOGS)/6_0_repair_met_round$$round.txt; \
	  if [ $$met -eq 0 ]; then echo "irt_top: nothing left to repair after round $$round"; break; fi; \
	  if [ $$met -ne 1 ]; then echo "irt_top: the final report of round $$round cannot be read"; exit 1; fi; \
	  odb=$$kept.odb; sdc=$$kept.sdc; spef=$(TOP_RESULTS)/6_final_round$$round.spef; \
	  round=$$((round + 1)); stem=6_0_repair_round$$round; \
	done; \
	test $$last -gt 0 || { echo "irt_top: no repair round"; exit 1; }; \
	cp $(TOP_RESULTS)/6_1_fill_round$$last.odb $(TOP_RESULTS)/6_1_fill.odb && cp $(TOP_RESULTS)/6_1_fill_round$$last.sdc $(TOP_RESULTS)/6_1_fill.sdc \
	  && cp $(TOP_REPORTS)/repair_route_drc_round$$last.rpt $(TOP_REPORTS)/repair_route_drc.rpt || exit 1
	$(MAKE) --no-print-directory top-clean
	$(call top_sum,$(TOP_RESULTS)/6_1_fill.odb) >> $(TOP_RESULTS)/6_1_fill.repaired
	$(TOP_ORFS) do-6_report do-gds

# Long routes split on the finished top (flow/route_split.tcl)
# Each repair round estimates the nets that it makes from placement. After
# R43's four rounds and the clean-up, nine pins read 104.9 to 186.0 ps at SS
# against the 100 ps limit: buffers in the channel between u_slice6 and
# u_slice7 drove buffers at u_slice7's north edge, 62 um away across the
# slice, but with no track free over it the router took each net round the
# slice's east edge, 118 to 156 um. This stage gives each net with a load over
# TOP_SPLIT_SLEW (ps, SS, on the extracted parasitics) a buffer half way
# along its route, keeps every other cell where it stands and changes no size,
# routes the changed nets again, and cleans up after the route as the rounds
# do. Its input is kept as 6_1_fill_unsplit (with its constraints and
# parasitics) and used again on a rerun; 6_1_fill.split holds the checksum
# of the stage's own result.
TOP_SPLIT_SLEW ?= 95
TOP_SPLIT_ARGS = REPAIR_ROUTE_SPLIT=$(TOP_SPLIT_SLEW) REPAIR_SPLIT_ONLY=1 REPAIR_KEEP_PLACEMENT=1 REPAIR_CLOCK_SLEW= \
  REPAIR_ROUTE_LAYERS=1 REPAIR_SIGNAL_RC="$(TOP_REPAIR_SIGNAL_RC)" REPAIR_ROUTE_END_ITER=$(TOP_REPAIR_ROUTE_PASSES) \
  RUN_SCRIPT=$(CURDIR)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=6_0_split
.PHONY: top-split
top-split:
	@if [ -f $(TOP_RESULTS)/6_1_fill.split ] && md5sum --status -c $(TOP_RESULTS)/6_1_fill.split; then \
	  echo "irt_top: 6_1_fill.odb is the split's own; its input stays"; \
	else \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_unsplit.odb && cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_1_fill_unsplit.sdc \
	    && cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_unsplit.spef || exit 1; \
	fi
	$(TOP_ORFS) REPAIR_ODB=$(TOP_RESULTS)/6_1_fill_unsplit.odb REPAIR_SDC=$(TOP_RESULTS)/6_1_fill_unsplit.sdc \
	  REPAIR_SPEF=$(TOP_RESULTS)/6_final_unsplit.spef $(TOP_SPLIT_ARGS) run
	$(MAKE) --no-print-directory top-clean
	md5sum $(TOP_RESULTS)/6_1_fill.odb > $(TOP_RESULTS)/6_1_fill.split
	$(call top_sum,$(TOP_RESULTS)/6_1_fill.odb) >> $(TOP_RESULTS)/6_1_fill.repaired
	$(TOP_ORFS) do-6_report do-gds

# The nets that the last round's detailed route left in violation, and those
# around them, routed again (flow/route_clean.tcl); nothing when it left none
top-clean:
	$(TOP_ORFS) CLEAN_ODB=$(TOP_RESULTS)/6_1_fill.odb CLEAN_SDC=$(TOP_RESULTS)/6_1_fill.sdc \
	  CLEAN_DRC=$(TOP_REPORTS)/repair_route_drc.rpt RUN_SCRIPT=$(CURDIR)/flow/route_clean.tcl RUN_LOG_NAME_STEM=6_0_clean run

slice-signoff: slice-final
	signoff run signoff/irt_slice.toml -j 8

# The top's stages run in a make of their own: the slice's views are named by
# the file that slice-abstract writes, and this make read it before that (on
# an empty build folder the stages got no slice views and synthesis stopped).
top-final: slice-final
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_SOURCE=6_final
	$(MAKE) --no-print-directory top-final-stages

.PHONY: top-final-stages
top-final-stages: top-views
	$(TOP_ORFS) cts
	if [ ! $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/4_cts.odb ]; then $(MAKE) --no-print-directory top-grt; fi
	$(TOP_ORFS) finish
	$(MAKE) --no-print-directory top-repair
	$(MAKE) --no-print-directory top-split

top-signoff: top-final
	signoff run signoff/irt_top.toml -j 8

signoff: slice-signoff top-signoff eco-signoff flat-timing flat-timing-bad own-checks own-checks-bad \
  flat-timing-eco flat-timing-eco-bad own-checks-eco own-checks-eco-bad top-eco-slew top-eco-slew-bad

# Flat timing: the top's and every slice's final netlist and parasitics in one
# session, for each corner and mode. The slice's configuration gives the
# cell lists, since the slice uses every Vt the top does.
# FLAT_EXTRA_SDC, when set, is read after each mode's constraints.
TOP_FINAL = build/top/results/asap7/irt_top/base
FLAT_DIR = $(CURDIR)/build/flat
FLAT_SLICE_RESULTS = $(SLICE_RESULTS)
FLAT_TOP_RESULTS = $(CURDIR)/$(TOP_FINAL)
FLAT_EXTRA_SDC =
FLAT_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) IRT_ROOT=$(SLICE_ROOT) NUM_CORES=4 \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_RESULTS)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_RESULTS)/6_final.spef \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
  FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl
# One flat file of parasitics, in which each net across a slice's boundary is
# one network from its driver to its loads on both sides (scripts/flat_spef.py)
FLAT_PARASITICS = $(FLAT_DIR)/flat.spef
FLAT_INPUTS = $(addprefix $(FLAT_SLICE_RESULTS)/,6_final.v 6_final.spef) $(addprefix $(FLAT_TOP_RESULTS)/,6_final.v 6_final.spef) \
  $(FLAT_EXTRA_SDC)

.PHONY: flat-timing flat-timing-bad flat-parasitics
flat-parasitics:
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "FLAT ERROR: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(FLAT_DIR)
	python3 scripts/flat_spef.py $(FLAT_TOP_RESULTS)/6_final.spef $(FLAT_SLICE_RESULTS)/6_final.spef $(FLAT_PARASITICS)

flat-timing: flat-parasitics
	@for corner in slow fast; do for mode in func shift; do \
	  $(FLAT_RUN) WORK_HOME=$(FLAT_DIR) FLAT_SPEF=$(FLAT_PARASITICS) \
	    CORNERS=$$corner FLAT_MODE=$$mode FLAT_SDC=$(CURDIR)/constraints/irt_top_$$mode.sdc \
	    RUN_LOG_NAME_STEM=flat_$${corner}_$$mode run > /dev/null 2>&1; \
	  grep -h "^FLAT " $(FLAT_DIR)/logs/asap7/irt_slice/base/flat_$${corner}_$$mode.log || echo "FLAT $$corner $$mode no result"; \
	done; done | tee $(FLAT_DIR).summary
	@! grep -q "FAIL\|ERROR\|no result" $(FLAT_DIR).summary

# A flat session that must fail: $(1) log stem, $(2) settings, $(3) the line
# that shows it failed for the right reason, $(4) the lines to print, $(5)
# what it was given
define flat_must_fail
@if $(FLAT_RUN) WORK_HOME=$(FLAT_DIR)_bad $(2) RUN_LOG_NAME_STEM=$(1) run > /dev/null 2>&1; then \
  echo "flat timing passed $(5)"; exit 1; \
elif grep -q "$(3)" $(FLAT_DIR)_bad/logs/asap7/irt_slice/base/$(1).log; then \
  grep -h "$(4)" $(FLAT_DIR)_bad/logs/asap7/irt_slice/base/$(1).log; \
  echo "flat timing failed $(5), as it must"; \
else \
  echo "flat timing did not judge $(5)"; exit 1; \
fi
endef

# The same session with the clock at 600 ps must fail, and so must one that
# reads the slice's and the top's files as they are, on the annotation, and
# one whose port budgets name no reference register, on the reference
flat-timing-bad: flat-parasitics
	mkdir -p $(FLAT_DIR)_bad
	$(call flat_must_fail,flat_no_boundary,CORNERS=fast FLAT_MODE=func FLAT_SDC=$(CURDIR)/constraints/irt_top_func.sdc,^FLAT annotation: [1-9][0-9]* pins with loads,^FLAT annotation: ,the files as they are with the nets across the boundary in pieces)
	sed 's/-period 1000 /-period 600 /' constraints/irt_top_func.sdc > $(FLAT_DIR)_bad/irt_top_fast_clock.sdc
	$(call flat_must_fail,flat_bad,FLAT_SPEF=$(FLAT_PARASITICS) CORNERS=slow FLAT_MODE=func FLAT_SDC=$(FLAT_DIR)_bad/irt_top_fast_clock.sdc,^FLAT FAIL,^FLAT ,a 600 ps clock)
	sed 's/\[at_mean_arrival /[list -clock /' constraints/irt_top_func.sdc > $(FLAT_DIR)_bad/irt_top_no_reference.sdc
	$(call flat_must_fail,flat_no_reference,FLAT_SPEF=$(FLAT_PARASITICS) CORNERS=slow FLAT_MODE=func FLAT_SDC=$(FLAT_DIR)_bad/irt_top_no_reference.sdc,^FLAT ERROR: .* takes no port reference,^FLAT ERROR,port budgets without a reference register)
	$(if $(FLAT_EXTRA_SDC),$(flat_extra_must_fail))

# With FLAT_EXTRA_SDC, its hold uncertainty raised to 500 ps must fail on
# hold, which shows that the session applies the file after the mode's own
define flat_extra_must_fail
{ cat $(FLAT_EXTRA_SDC); echo 'set_clock_uncertainty -hold 500 [all_clocks]'; } > $(FLAT_DIR)_bad/extra_hold.sdc
$(call flat_must_fail,flat_extra_hold,FLAT_SPEF=$(FLAT_PARASITICS) CORNERS=fast FLAT_MODE=func FLAT_SDC=$(CURDIR)/constraints/irt_top_func.sdc FLAT_EXTRA_SDC=$(FLAT_DIR)_bad/extra_hold.sdc,^FLAT .* hold_wns_ps -[0-9],^FLAT ,a hold uncertainty of 500 ps in $(notdir $(FLAT_EXTRA_SDC)))
endef

# ECO revision: both levels' ECO netlists and parasitics, with the revision's
# constraints after each mode's
FLAT_ECO = FLAT_DIR=$(CURDIR)/build/flat_eco FLAT_SLICE_RESULTS=$(ECO_SLICE_RESULTS) FLAT_TOP_RESULTS=$(ECO_TOP_RESULTS) \
  FLAT_EXTRA_SDC=$(ECO_SDC)

.PHONY: flat-timing-eco flat-timing-eco-bad
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing $(FLAT_ECO)

flat-timing-eco-bad:
	@$(MAKE) --no-print-directory flat-timing-bad $(FLAT_ECO)

# ECO revision's targets on the routed slice, one corner per session
ECO_DIR = $(CURDIR)/build/eco_count
.PHONY: slice-eco-count
slice-eco-count:
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(ECO_DIR)/slice IRT_ROOT=$(SLICE_ROOT) \
	    NUM_CORES=4 CORNERS=$$corner ECO_ODB=$(SLICE_RESULTS)/6_final.odb ECO_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    ECO_SDC=$(CURDIR)/constraints/irt_slice_func.sdc RUN_SCRIPT=$(CURDIR)/scripts/eco_count.tcl \
	    RUN_LOG_NAME_STEM=eco_$$corner run > /dev/null 2>&1 || exit 1; \
	  grep -h "^ECO " $(ECO_DIR)/slice/logs/asap7/irt_slice/base/eco_$$corner.log || exit 1; \
	done

# The same count on the routed top, with the final slice views
.PHONY: top-eco-count
top-eco-count:
	@for corner in WC BC; do \
	  $(TOP_ORFS) WORK_HOME=$(ECO_DIR)/top CORNERS=$$corner ECO_ODB=$(CURDIR)/$(TOP_FINAL)/6_final.odb \
	    ECO_SPEF=$(CURDIR)/$(TOP_FINAL)/6_final.spef ECO_SDC=$(CURDIR)/constraints/irt_top_func.sdc \
	    RUN_SCRIPT=$(CURDIR)/scripts/eco_count.tcl RUN_LOG_NAME_STEM=eco_$$corner run > /dev/null 2>&1 || exit 1; \
	  grep -h "^ECO " $(ECO_DIR)/top/logs/asap7/irt_top/base/eco_$$corner.log || exit 1; \
	done
