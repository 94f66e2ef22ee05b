# Slice flow targets; ORFS runs with its work folder under build/slice

SLICE_ROOT := $(CURDIR)
SLICE_WORK := $(SLICE_ROOT)/build/slice
SLICE_CONFIG ?= $(SLICE_ROOT)/flow/slice/config.mk
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/irt_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/irt_slice/base

# The platform's list bars scan flops, clock gates and the small hold cells,
# and is replaced here, for every stage alike because any stage may rerun
# synthesis. DFFHQx4 has no scan twin. ABC maps for delay and took 29% of the
# cells in SLVT, and with the fractional drives repair found 1,656 nets over
# 75 ps of slew (1,074 with whole drives). From the tree on, the repairs may
# use SLVT logic (see the Vt plan in the specification), while flops,
# latches, clock gates and clock inverters stay LVT and RVT.
SLICE_DONT_USE = DFFHQx4_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SL
SLICE_SLVT_KEEP_OUT = DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL
SLICE_DONT_USE_ROUTED = DFFHQx4_ASAP7_75t_* *xp*_ASAP7_75t_* $(SLICE_SLVT_KEEP_OUT)

# Eight threads, fixed, for every flow step
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) IRT_ROOT=$(SLICE_ROOT) NUM_CORES=8 DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  SLICE_SLVT_KEEP_OUT="$(SLICE_SLVT_KEEP_OUT)"
SLICE_ORFS_ROUTED = $(SLICE_ORFS) DONT_USE_CELLS="$(SLICE_DONT_USE_ROUTED)"

# Database that the floorplan check and the early sign-off judge: the global
# placement that CI reaches, unless another is named
SLICE_PLACED ?= $(SLICE_RESULTS)/3_3_place_gp.odb

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-early slice-image check-floorplan check-floorplan-wrong

slice-synth:
	$(SLICE_ORFS) synth
	@grep -m1 -E "[0-9.E+]+ +irt_slice$$" $(SLICE_REPORTS)/synth_stat.txt | awk '{print "irt_slice: " $$1 " cells, " $$2 " um2, macros included"}'

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

# Synthesis through global placement, for CI; the gate fails on an
# unconstrained endpoint, a name that matches nothing, an illegal macro or an
# unconnected supply
slice-gpl: slice-floorplan
	$(SLICE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory slice-gate SLICE_GATE_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_GATE_LEGAL=0

slice-place: slice-gpl
	$(SLICE_ORFS) place
	$(MAKE) --no-print-directory slice-gate SLICE_GATE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_GATE_LEGAL=1
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed
	$(MAKE) --no-print-directory slice-image

# OpenSTA passes no clock through a clock gate whose test enable is held high,
# so in shift mode the gated registers look unclocked; the gate then checks
# only that every SDC name matches, and sign-off times the mode.
SLICE_GATE = $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/gate.tcl GATE_ODB=$(SLICE_GATE_ODB) GATE_LEGAL=$(SLICE_GATE_LEGAL)

.PHONY: slice-gate
slice-gate:
	$(SLICE_GATE) RUN_LOG_NAME_STEM=gate_flow GATE_SDC=$(SLICE_ROOT)/flow/slice/irt_slice_flow.sdc GATE_SETUP=1
	$(SLICE_GATE) RUN_LOG_NAME_STEM=gate_func GATE_SDC=$(SLICE_ROOT)/constraints/irt_slice_func.sdc GATE_SETUP=1
	$(SLICE_GATE) RUN_LOG_NAME_STEM=gate_shift GATE_SDC=$(SLICE_ROOT)/constraints/irt_slice_shift.sdc GATE_SETUP=0

slice-image:
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/image.tcl RUN_LOG_NAME_STEM=3_8_image \
	  IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE_PNG=$(SLICE_WORK)/irt_slice_placed.png

slice-early:
	signoff run signoff/irt_slice.toml -j 8 --early $(SLICE_PLACED) --out build/slice/early

check-floorplan:
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(SLICE_PLACED)

# The same check on a copy of the settings with the routing layers and macro
# halos wrong; it passes only when the check fails
SLICE_WRONG_CONFIG = $(SLICE_WORK)/check/wrong_config.mk
check-floorplan-wrong:
	mkdir -p $(dir $(SLICE_WRONG_CONFIG))
	sed -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/' \
	    -e 's/^export MACRO_ROWS_HALO_X = .*/export MACRO_ROWS_HALO_X = 0.5/' \
	    $(SLICE_CONFIG) > $(SLICE_WRONG_CONFIG)
	@if $(MAKE) --no-print-directory check-floorplan SLICE_CONFIG=$(SLICE_WRONG_CONFIG); then \
	  echo "check_floorplan passed wrong settings"; exit 1; \
	else \
	  echo "check_floorplan failed on the wrong settings, as it must"; \
	fi
