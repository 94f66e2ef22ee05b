# Project checks beyond the sign-off command, with every output in build/own

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

OWN_MAKE := $(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST))

OWN_DIR := build/own
OWN_PLATFORM = $(FLOW_HOME)/platforms/asap7
OWN_OPENROAD = openroad -no_init -threads 2 -exit
OWN_SLICE_BASE := build/slice/results/asap7/irt_slice/base
OWN_TOP_BASE := build/top/results/asap7/irt_top/base

# Latest database of a level
OWN_STAGES = 6_final.odb 5_route.odb 4_cts.odb 3_place.odb
own_latest = $(firstword $(wildcard $(addprefix $(1)/,$(OWN_STAGES))))
OWN_SLICE_ODB ?= $(call own_latest,$(OWN_SLICE_BASE))
OWN_TOP_ODB ?= $(call own_latest,$(OWN_TOP_BASE))

# Bars
# Utilization: the 52% that the outline of RTL freeze is sized for, with the
# floorplan check's 2 points of tolerance
OWN_UTILIZATION_MAX ?= 54
OWN_CHANNEL_MAX ?= 10
OWN_SLVT_MAX ?= 25
OWN_HOLD_MAX ?= 10

OWN_SRAM_MODELS = models/fakeram7_64x256.sv models/fakeram7_256x32.sv models/fakeram7_128x64.sv models/fakeregfile_64x64.sv
OWN_CELL_MODELS = $(OWN_DIR)/models/cells.v $(OWN_DIR)/models/clock_gates.v

.PHONY: own-checks own-checks-bad
.PHONY: own-scan-flush own-scan-flush-slice own-scan-flush-top own-scan-flush-bad own-scan-ports own-scan-ports-bad
.PHONY: own-reset-sim own-reset-sim-bad
.PHONY: own-utilization own-utilization-bad own-channels own-channels-bad
.PHONY: own-slvt own-slvt-slice own-slvt-top own-slvt-bad
.PHONY: own-hold own-hold-slice own-hold-top own-hold-bad

# Cell models
$(OWN_DIR)/models/cells.v: scripts/own/cell_models.py
	$(PYTHON_EXE) scripts/own/cell_models.py --platform $(OWN_PLATFORM) --out $(OWN_DIR)/models

$(OWN_DIR)/models/clock_gates.v: $(OWN_DIR)/models/cells.v

# Scan flush
# A level's netlist is its final one once the flow has written it, and until
# then one written here from its latest database.
OWN_SLICE_SCAN_ODB ?= $(OWN_SLICE_ODB)
OWN_TOP_SCAN_ODB ?= $(OWN_TOP_ODB)

define own_netlist
	@mkdir -p $(OWN_DIR)/netlist
	@if [ -f $(1)/6_final.v ]; then \
	  cp $(1)/6_final.v $(OWN_DIR)/netlist/$(2).v && echo "$(2): $(1)/6_final.v"; \
	elif [ -f "$(3)" ]; then \
	  OWN_ODB=$(3) OWN_NETLIST=$(OWN_DIR)/netlist/$(2).v $(OWN_OPENROAD) scripts/own/write_netlist.tcl \
	    > $(OWN_DIR)/netlist/$(2).log 2>&1 && echo "$(2): written from $(3)"; \
	else \
	  echo "SCAN FAIL no final netlist and no database for $(2) in $(1)"; exit 1; \
	fi
endef

OWN_SCAN = $(PYTHON_EXE) scripts/own/simulate.py scan --models $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS)

own-scan-flush:
	@status=0; \
	$(OWN_MAKE) own-scan-flush-slice || status=1; \
	$(OWN_MAKE) own-scan-flush-top || status=1; \
	exit $$status

own-scan-flush-slice: $(OWN_CELL_MODELS)
	$(call own_netlist,$(OWN_SLICE_BASE),irt_slice,$(OWN_SLICE_SCAN_ODB))
	$(OWN_SCAN) --netlist $(OWN_DIR)/netlist/irt_slice.v --top irt_slice --out $(OWN_DIR)/scan-slice

own-scan-flush-top: $(OWN_CELL_MODELS)
	$(call own_netlist,$(OWN_SLICE_BASE),irt_slice,$(OWN_SLICE_SCAN_ODB))
	$(call own_netlist,$(OWN_TOP_BASE),irt_top,$(OWN_TOP_SCAN_ODB))
	$(OWN_SCAN) --netlist $(OWN_DIR)/netlist/irt_top.v --block-netlist $(OWN_DIR)/netlist/irt_slice.v \
	  --top irt_top --out $(OWN_DIR)/scan-top

# The slice netlist with one chain link cut, and again with an inverter in
# it; the simulation itself must fail on each, whatever the trace says.
own-scan-flush-bad: $(OWN_CELL_MODELS)
	$(call own_netlist,$(OWN_SLICE_BASE),irt_slice,$(OWN_SLICE_SCAN_ODB))
	@for change in cut invert; do \
	  out=$(OWN_DIR)/scan-bad-$$change; rm -rf $$out; mkdir -p $$out; \
	  $(PYTHON_EXE) scripts/own/scan_trace.py $(OWN_DIR)/netlist/irt_slice.v --top irt_slice \
	    --expect $$out/original.hex --patch $$change --patched $$out/irt_slice.v > $$out/patch.log; \
	  grep '^patched' $$out/patch.log || { echo "no $$change made, see $$out/patch.log"; exit 1; }; \
	  if $(OWN_SCAN) --netlist $$out/irt_slice.v --top irt_slice --out $$out > $$out/check.log 2>&1; then \
	    echo "scan flush passed the netlist with a $$change link"; exit 1; \
	  fi; \
	  grep -q '^SCAN FAIL' $$out/simulate.log || { echo "the simulation did not fail on the $$change link"; exit 1; }; \
	  grep '^chain .*FAIL' $$out/simulate.log; \
	  tail -n 1 $$out/check.log; \
	done; \
	echo "scan flush failed on a cut link and on an inverted link, as it must"

# Scan ports in functional mode
# The proof behind the multicycle path on the scan ports in the functional
# constraints: every scan_in port reaches only scan inputs of flops, in the
# top and through the slices, whose scan enable is scan_en.
OWN_SCAN_PORTS = $(PYTHON_EXE) scripts/own/scan_ports_func.py --block-netlist $(OWN_DIR)/netlist/irt_slice.v

own-scan-ports:
	$(call own_netlist,$(OWN_SLICE_BASE),irt_slice,$(OWN_SLICE_SCAN_ODB))
	$(call own_netlist,$(OWN_TOP_BASE),irt_top,$(OWN_TOP_SCAN_ODB))
	$(OWN_SCAN_PORTS) --netlist $(OWN_DIR)/netlist/irt_top.v

# The top netlist with the first flop of chain 35 taking scan_in[35] on its
# functional input and its old data on its scan input; the proof must fail.
own-scan-ports-bad:
	$(call own_netlist,$(OWN_SLICE_BASE),irt_slice,$(OWN_SLICE_SCAN_ODB))
	$(call own_netlist,$(OWN_TOP_BASE),irt_top,$(OWN_TOP_SCAN_ODB))
	@mkdir -p $(OWN_DIR)/scan-ports-bad
	$(PYTHON_EXE) scripts/own/scan_ports_func.py --netlist $(OWN_DIR)/netlist/irt_top.v --swap-first scan_in[35] \
	  --swapped $(OWN_DIR)/scan-ports-bad/irt_top.v
	@if $(OWN_SCAN_PORTS) --netlist $(OWN_DIR)/scan-ports-bad/irt_top.v > $(OWN_DIR)/scan-ports-bad/check.log 2>&1; then \
	  cat $(OWN_DIR)/scan-ports-bad/check.log; echo "the scan port proof passed a scan port on a functional input"; exit 1; \
	fi
	@head -n 2 $(OWN_DIR)/scan-ports-bad/check.log
	@grep -q "^SCANPORTS FAIL" $(OWN_DIR)/scan-ports-bad/check.log
	@echo "the scan port proof failed a scan port on a functional input, as it must"

# Four-state reset simulation
OWN_RESET = $(PYTHON_EXE) scripts/own/simulate.py reset --design designs/irt_top.json \
  --models $(OWN_SRAM_MODELS) $(OWN_DIR)/models/clock_gates.v

own-reset-sim: $(OWN_CELL_MODELS)
	$(OWN_RESET) --out $(OWN_DIR)/reset

# The output stage with the reset of vec_link_up taken out
own-reset-sim-bad: $(OWN_CELL_MODELS)
	@rm -rf $(OWN_DIR)/reset-bad && mkdir -p $(OWN_DIR)/reset-bad
	sed '/^ *vec_link_up <= 1.b0;$$/d' rtl/irt_output_stage.sv > $(OWN_DIR)/reset-bad/irt_output_stage.sv
	@if cmp -s rtl/irt_output_stage.sv $(OWN_DIR)/reset-bad/irt_output_stage.sv; then \
	  echo "the reset of vec_link_up was not found in rtl/irt_output_stage.sv"; exit 1; \
	fi
	@if $(OWN_RESET) --replace rtl/irt_output_stage.sv=$(OWN_DIR)/reset-bad/irt_output_stage.sv \
	    --out $(OWN_DIR)/reset-bad > $(OWN_DIR)/reset-bad/check.log 2>&1; then \
	  echo "the reset simulation passed without the reset of vec_link_up"; exit 1; \
	fi; \
	grep -m 1 'vec_link_up.* is x' $(OWN_DIR)/reset-bad/simulate.log || \
	  { echo "the simulation did not report vec_link_up unknown"; exit 1; }; \
	tail -n 1 $(OWN_DIR)/reset-bad/check.log; \
	echo "the reset simulation failed without the reset of vec_link_up, as it must"

# Layout measures
# $(1) script, $(2) database, $(3) bar, $(4) name in messages, $(5) results folder
define own_measure
	@test -n "$(2)" || { echo "$(4) FAIL no database in $(5)"; exit 1; }
	OWN_ODB=$(2) OWN_LIMIT=$(3) $(OWN_OPENROAD) scripts/own/$(1).tcl
endef

# $(1) spoil mode, $(2) database, $(3) script, $(4) bar, $(5) results folder
define own_spoiled
	@test -n "$(2)" || { echo "no database to spoil in $(5)"; exit 1; }
	@rm -rf $(OWN_DIR)/$(1)-bad && mkdir -p $(OWN_DIR)/$(1)-bad
	OWN_ODB=$(2) OWN_SPOIL=$(1) OWN_SPOILED=$(OWN_DIR)/$(1)-bad/spoiled.odb $(OWN_OPENROAD) scripts/own/spoil_layout.tcl \
	  > $(OWN_DIR)/$(1)-bad/spoil.log 2>&1
	@if OWN_ODB=$(OWN_DIR)/$(1)-bad/spoiled.odb OWN_LIMIT=$(4) $(OWN_OPENROAD) scripts/own/$(3).tcl \
	    > $(OWN_DIR)/$(1)-bad/check.log 2>&1; then \
	  echo "$(3) passed the spoiled database"; exit 1; \
	fi; \
	grep -E '^[A-Z]+ FAIL' $(OWN_DIR)/$(1)-bad/check.log || { echo "$(3) stopped without a verdict"; exit 1; }; \
	echo "$(3) failed on the spoiled database, as it must"
endef

own-utilization:
	$(call own_measure,utilization,$(OWN_SLICE_ODB),$(OWN_UTILIZATION_MAX),UTILIZATION,$(OWN_SLICE_BASE))

own-utilization-bad:
	$(call own_spoiled,utilization,$(OWN_SLICE_ODB),utilization,$(OWN_UTILIZATION_MAX),$(OWN_SLICE_BASE))

own-channels:
	$(call own_measure,channels,$(OWN_TOP_ODB),$(OWN_CHANNEL_MAX),CHANNELS,$(OWN_TOP_BASE))

own-channels-bad:
	$(call own_spoiled,channel,$(OWN_TOP_ODB),channels,$(OWN_CHANNEL_MAX),$(OWN_TOP_BASE))

own-slvt:
	@status=0; \
	$(OWN_MAKE) own-slvt-slice || status=1; \
	$(OWN_MAKE) own-slvt-top || status=1; \
	exit $$status

own-slvt-slice:
	$(call own_measure,slvt_share,$(OWN_SLICE_ODB),$(OWN_SLVT_MAX),SLVT,$(OWN_SLICE_BASE))

own-slvt-top:
	$(call own_measure,slvt_share,$(OWN_TOP_ODB),$(OWN_SLVT_MAX),SLVT,$(OWN_TOP_BASE))

own-slvt-bad:
	$(call own_spoiled,slvt,$(OWN_SLICE_ODB),slvt_share,$(OWN_SLVT_MAX),$(OWN_SLICE_BASE))

own-hold:
	@status=0; \
	$(OWN_MAKE) own-hold-slice || status=1; \
	$(OWN_MAKE) own-hold-top || status=1; \
	exit $$status

own-hold-slice:
	$(call own_measure,hold_share,$(OWN_SLICE_ODB),$(OWN_HOLD_MAX),HOLD,$(OWN_SLICE_BASE))

own-hold-top:
	$(call own_measure,hold_share,$(OWN_TOP_ODB),$(OWN_HOLD_MAX),HOLD,$(OWN_TOP_BASE))

own-hold-bad:
	$(call own_spoiled,hold,$(OWN_SLICE_ODB),hold_share,$(OWN_HOLD_MAX),$(OWN_SLICE_BASE))

# scan_en's loads: the shift mode's false paths through them may cut only
# paths to scan enables (scripts/own/scan_enable_cut.tcl); the must-fail run
# follows rst_n, which reaches its synchronizer's D pin
.PHONY: own-scan-enable own-scan-enable-bad
own-scan-enable:
	@test -n "$(OWN_TOP_ODB)" || { echo "SCANEN FAIL no database in $(OWN_TOP_BASE)"; exit 1; }
	OWN_ODB=$(OWN_TOP_ODB) $(OWN_OPENROAD) scripts/own/scan_enable_cut.tcl

own-scan-enable-bad:
	@test -n "$(OWN_TOP_ODB)" || { echo "no database in $(OWN_TOP_BASE)"; exit 1; }
	@mkdir -p $(OWN_DIR)/scan-enable-bad
	@if OWN_ODB=$(OWN_TOP_ODB) OWN_PORT=rst_n $(OWN_OPENROAD) scripts/own/scan_enable_cut.tcl \
	    > $(OWN_DIR)/scan-enable-bad/check.log 2>&1; then \
	  echo "the scan enable check passed rst_n"; exit 1; \
	fi; \
	grep -E '^SCANEN FAIL' $(OWN_DIR)/scan-enable-bad/check.log || { echo "the check stopped without a verdict"; exit 1; }; \
	echo "the scan enable check failed on rst_n, as it must"

# Summaries
# Each check runs with its log in build/own/logs; the figure is the text of
# its last verdict line.
OWN_CHECKS = own-scan-flush-slice own-scan-flush-top own-scan-ports own-reset-sim own-utilization own-channels \
  own-slvt-slice own-slvt-top own-hold-slice own-hold-top own-scan-enable
OWN_BAD_CHECKS = own-scan-flush-bad own-scan-ports-bad own-reset-sim-bad own-utilization-bad own-channels-bad own-slvt-bad own-hold-bad \
  own-scan-enable-bad

define own_summary
	@mkdir -p $(OWN_DIR)/logs
	@failed=0; \
	for check in $(1); do \
	  log=$(OWN_DIR)/logs/$$check.log; \
	  if $(OWN_MAKE) $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  figure=$$(grep -E '$(2)' $$log | tail -n 1 | sed -E 's/$(3)//'); \
	  printf '%-22s %s  %s\n' $$check $$verdict "$${figure:-no figure, see $$log}"; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
endef

own-checks: $(OWN_CELL_MODELS)
	$(call own_summary,$(OWN_CHECKS),^[A-Z]+ (PASS|FAIL) ,^[A-Z]+ (PASS|FAIL) )

own-checks-bad: $(OWN_CELL_MODELS)
	$(call own_summary,$(OWN_BAD_CHECKS),^[A-Z]+ FAIL |passed|did not|not found|no ,^ +)

# ECO revision
# The same checks and must-fail runs on each level's ECO results, with their
# output in build/own_eco. The ECO writes only the final database, so no
# earlier stage may stand in for it. The four-state reset simulation is left
# out because it simulates the RTL, which the ECO does not change.
OWN_SLICE_ECO := build/slice/results/asap7/irt_slice/eco
OWN_TOP_ECO := build/top/results/asap7/irt_top/eco
OWN_ECO = $(OWN_MAKE) OWN_DIR=build/own_eco OWN_SLICE_BASE=$(OWN_SLICE_ECO) OWN_TOP_BASE=$(OWN_TOP_ECO) OWN_STAGES=6_final.odb

.PHONY: own-checks-eco own-checks-eco-bad
own-checks-eco:
	@echo "ECO revision: $(OWN_SLICE_ECO), $(OWN_TOP_ECO)"
	@$(OWN_ECO) OWN_CHECKS="$(filter-out own-reset-sim,$(OWN_CHECKS))" own-checks

own-checks-eco-bad:
	@echo "ECO revision: $(OWN_SLICE_ECO), $(OWN_TOP_ECO)"
	@$(OWN_ECO) OWN_BAD_CHECKS="$(filter-out own-reset-sim-bad,$(OWN_BAD_CHECKS))" own-checks-bad
