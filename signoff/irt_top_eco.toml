# Sign-off of the top's ECO revision, irt_top, on the slice's revision
include = "signoff/irt_top.limits.toml"
design = "designs/irt_top.json"

[vars]
work = "build/top"
slice_work = "build/slice/results/asap7/irt_slice/eco"
slice_views = "build/slice_views/eco/results/asap7/irt_slice/base"

# The RTL is unchanged, so the base's synthesis stays the reference
[files]
synth = "$work/results/asap7/irt_top/base/1_2_yosys.v"
odb = "$work/results/asap7/irt_top/eco/6_final.odb"
gds = "$work/results/asap7/irt_top/eco/6_final.gds"

# The ECO starts from the base's routed database, whose clock tree, slices,
# SRAMs, flops and placement stay as they are
[frozen]
start = "$work/results/asap7/irt_top/base/6_final.odb"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# Revision targets. At most 3% of the base's instances may be added, resized
# or removed: 1,029 of the 34,318 counted on R28's tree database, to be
# counted again on the routed base.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_removed"
max = 1029

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Each mode's constraints, then the revision's hold uncertainty and transition
[[mode]]
name = "func"
sdc = ["constraints/irt_top_func.sdc", "eco/irt_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irt_top_shift.sdc", "eco/irt_eco.sdc"]

# The revised slice's abstract, written one corner per session
[[macro]]
name = "irt_slice"
lef = "$slice_views/irt_slice.lef"
gds = "$slice_work/6_final.gds"
lib = { slow = "$slice_views/irt_slice_slow.lib", typical = "$slice_views/irt_slice_typical.lib", fast = "$slice_views/irt_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

# Budgets of the functional ports in shift mode, as in func
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB slave starts an access on psel alone, so that an access phase held through an APB reset is still answered, and every register is a 32-bit word, so address bits 1:0 select nothing"

# Crossings between pclk and clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_register_file.acknowledge", "u_register_file.irq_level"]
reason = "the APB request and the core's acknowledge are the two levels of a four-phase handshake, and the interrupt is a level; each crosses through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "rst_n is asserted asynchronously and released through the core's three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage"]
reason = "presetn is asserted asynchronously and released through the APB side's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[2]"]
reason = "the synchronized core reset tells the APB side, through its own synchronizer, whether the core is running, so that accesses during a core reset end with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_slave.request_address"]
to = ["u_register_file.command_write", "u_register_file.command_wdata", "u_register_file.command_address"]
gated_by = ["u_apb_slave.request"]
reason = "the access is held in pclk registers while the request is high, and the core takes it only after it has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_error", "u_register_file.response_rdata"]
to = ["u_apb_slave.apb_pslverr", "u_apb_slave.apb_prdata"]
gated_by = ["u_register_file.acknowledge"]
reason = "the response is held in clk registers that take no reset and load only in the decode cycle, before the acknowledge rises, so it stays stable until the next request even through a core reset, and the APB side takes it only after it has seen the synchronized acknowledge"
