# ORFS configuration of the lookup slice, irt_slice

IRT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW = $(IRT_ROOT)/flow/slice

export PLATFORM = asap7
export DESIGN_NAME = irt_slice
export DESIGN_NICKNAME = irt_slice
export FLOW_VARIANT ?= base

# Sources, in the order that designs/irt_slice.json gives
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(IRT_ROOT)/designs/irt_slice.json)
export VERILOG_FILES ?= $(addprefix $(IRT_ROOT)/,$(SLICE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SLICE_FLOW)/irt_slice_flow.sdc
export IRT_CONSTRAINTS = $(IRT_ROOT)/constraints
export IRT_SLICE_FLOW_SDC = $(SDC_FILE)

# Libraries: SS for synthesis, SS and FF for repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
SRAM_MACROS = fakeram7_64x256 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Only the typical abstract for sign-off uses it
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis: adders go through ABC rather than the kit's FA and HA cells, and
# ABC runs once, with its speed script; slice.mk sets the cells it may use
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1

# Floorplan: 52% utilization from the synthesized area, see the specification
export DIE_AREA = 0 0 204.768 57.24
export CORE_AREA = 1.08 1.08 203.688 56.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pins.tcl

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven placement keeps the 2,200 buffers of its first pass by
# default, placed while the cells are still loose (overflow 0.63). Its
# repairs stay virtual here, and the resize step buffers the final placement.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SLICE_FLOW)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/supplies.tcl

# Repair toward the revision that follows: 75 ps slew on signal nets against
# the 100 ps of the SDC, and hold with room for a 10 ps uncertainty
export SLEW_MARGIN = 25
export HOLD_SLACK_MARGIN = 15

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_post.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_post.tcl
