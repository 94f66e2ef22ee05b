# Sign-off of the slice's ECO revision, irt_slice
include = "signoff/irt_slice.limits.toml"
design = "designs/irt_slice.json"

[vars]
work = "build/slice"

# The RTL is unchanged, so the base's synthesis stays the reference
[files]
synth = "$work/results/asap7/irt_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/irt_slice/eco/6_final.odb"
gds = "$work/results/asap7/irt_slice/eco/6_final.gds"

# The ECO starts from the base's routed database, whose clock tree, macros,
# flops and placement stay as they are
[frozen]
start = "$work/results/asap7/irt_slice/base/6_final.odb"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# Revision targets. At most 3% of the base's 20,776 instances may be added,
# resized or removed.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_removed"
max = 623

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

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

# Each mode's constraints, then the revision's hold uncertainty and transition
[[mode]]
name = "func"
sdc = ["constraints/irt_slice_func.sdc", "eco/irt_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irt_slice_shift.sdc", "eco/irt_eco.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches four chains after global placement"

# Port budgets of the slice, derived from the top's routes in the
# specification (Slice floorplan and constraints)
[[timing.port]]
name = "hdr_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_write"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_read"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_select"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_table*"
modes = ["func", "shift"]
input_ns = [0.030, 0.750]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_index*"
modes = ["func", "shift"]
input_ns = [0.030, 0.750]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_word*"
modes = ["func", "shift"]
input_ns = [0.030, 0.750]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["func", "shift"]
input_ns = [0.030, 0.750]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.650]
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.030, 0.750]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[allow]]
what = "unread_input"
names = ["hdr_header[0]", "hdr_header[1]", "hdr_header[2]", "hdr_header[3]", "hdr_header[4]", "hdr_header[5]", "hdr_header[6]", "hdr_header[7]", "hdr_header[8]", "hdr_header[9]", "hdr_header[10]", "hdr_header[11]", "hdr_header[12]", "hdr_header[13]", "hdr_header[14]", "hdr_header[15]", "hdr_header[16]", "hdr_header[17]", "hdr_header[18]", "hdr_header[19]", "hdr_header[64]", "hdr_header[65]", "hdr_header[66]", "hdr_header[67]", "hdr_header[68]", "hdr_header[69]", "hdr_header[70]", "hdr_header[71]", "hdr_header[72]", "hdr_header[73]", "hdr_header[74]", "hdr_header[75]", "hdr_header[76]", "hdr_header[77]", "hdr_header[78]", "hdr_header[79]", "hdr_header[80]", "hdr_header[81]", "hdr_header[82]", "hdr_header[83]", "hdr_header[84]", "hdr_header[85]", "hdr_header[86]", "hdr_header[87]", "hdr_header[96]", "hdr_header[97]", "hdr_header[98]", "hdr_header[99]", "hdr_header[100]", "hdr_header[101]", "hdr_header[102]", "hdr_header[103]", "hdr_header[104]", "hdr_header[105]", "hdr_header[108]", "hdr_header[109]", "hdr_header[110]", "hdr_header[111]", "hdr_header[112]", "hdr_header[113]", "hdr_header[114]", "hdr_header[115]", "hdr_header[116]", "hdr_header[117]", "hdr_header[118]", "hdr_header[119]"]
reason = "header fields that the lookup does not use: address bits 19:0 below the 1 MB unit, the rest of DW1 (device, function, tag, byte enables), and the TC, attribute, TH, TD, EP and Length fields of DW0"
