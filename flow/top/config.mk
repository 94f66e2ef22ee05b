# OpenROAD-flow-scripts configuration of irt_top

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top

export DESIGN_NAME = irt_top
export DESIGN_NICKNAME = irt_top
export PLATFORM = asap7

# Design
# The slice is a hardened macro here, so only the top's own modules are read.
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
  irt_pkg.sv irt_sync.sv irt_reset_sync.sv irt_clock_gate.sv \
  irt_gated_register.sv irt_apb_slave.sv irt_register_file.sv \
  irt_violation_log.sv irt_output_stage.sv irt_top.sv)
export SDC_FILE = $(TOP_ROOT)/constraints/irt_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# Slice abstract and layout, given by top.mk
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS = $(SLICE_GDS)
# The slice's layout carries the SRAM views, which have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# Wire estimates
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# Cells
# LVT first, so that flops and clock buffers are LVT, with RVT beside it.
# The top's paths are mostly repeated wire, and SLVT stays out of the top.
export ASAP7_USE_VT = LVT RVT

# Synthesis
# The stock adder map builds the log's drop counter as a ripple of half
# adders, about 1.5 ns long, so adders are left to ABC's delay mapping.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/slices.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The output registers stand fixed in the east strip while global placement
# runs. The hub's cells are drawn into their box and the chains stitched once
# it has given the flops their places. Before the tree the clocks are ideal, and OpenSTA then
# clocks a slice's registers at the ideal edge itself: it takes the slice's
# own tree out of its arcs ("macro clock tree delay"), so the slices' clock
# pins take no latency of their own until the tree is built.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The configuration data's registers launch this far (ps, slow corner) ahead
# of the top's other registers (clock_balance.tcl). None since R41: their
# paths into the slices have two cycles, and a lead would only cost hold.
export TOP_CFG_CLOCK_LEAD ?= 0
# Clock nets slower than this (ps, slow corner, placement parasitics) are cut
# in two after the tree is built (clock_balance.tcl)
export TOP_CLOCK_SPLIT_SLEW ?= 60

# Repair
# Signal nets are repaired toward 75 ps while the sign-off limit stays at
# 100 ps, and hold gets 15 ps beyond its 5 ps uncertainty, so that the ECO
# revision's 75 ps and 10 ps fit in its 3% of instances.
export SLEW_MARGIN = 25
export HOLD_SLACK_MARGIN = 15

# Global routing
# FastRoute blocks the top routing layer over a macro whose obstructions reach
# the layer below it, so with M7 on top it saw no track over the slices and
# put their crossings on M3 (R12, R15). grt_pre.tcl gives it an empty layer
# above M7, and route_grt_post.tcl puts the range back.
# R30 ended at about 270 overflow beside the central channel, and the flow's
# own step, which reroutes incrementally after each repair, stopped on it
# (GRT-0232). The southeast buffers clear it (R32), but the top still routes
# once (global_route.tcl, make top-grt) with any overflow left to the
# detailed router, and the post-route repair works on extracted parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_grt_post.tcl
# FastRoute's layer assignment prefers the low layers: R33's routed top had
# the long results of u_slice5 into the east strip largely on M2 and M3
# (46 and 36 ohm/um against 12 on M6 and M7), while M5 to M7 were 7 to 11%
# used. The post-route repair's buffers were timed on M4/M5 estimates and then
# routed low, so each round moved the misses rather than ending them (R34).
# The resistance-aware mode takes the 30% of nets with the least slack (and the
# clock nets) to the upper layers; the repair's route of its new nets uses the
# same arguments. At global route it took R33's tree from -74 to -63 ps of
# setup and -541 to -331 ps in all (R36).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose -resistance_aware -critical_nets_percentage 30

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_pre.tcl
