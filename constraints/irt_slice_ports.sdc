# Limits, derates, drivers and port budgets of the slice, common to its modes;
# sourced by each mode's file after its clock and case analysis

# Electrical limits
set_max_transition 100 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist only at the typical corner, so their delays take a
# 10% derate at the slow and fast corners.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Header link, west edge
set header_inputs [get_ports {hdr_valid hdr_header[*] hdr_tag[*] hdr_port_class[*]}]
set_input_delay {*}$outside -max 700 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 700 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# Result bus and credit, east edge
set result_outputs [get_ports {res_valid res_ports[*] res_tag[*] res_status[*] res_readback}]
set_output_delay {*}$outside -max 650 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 600 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

# Configuration bus and reset, south edge
# The command strobes feed the capture clock gate, whose clock is about
# 190 ps ahead of the registers' and whose setup is 66 ps, so they take an
# earlier budget than the data, which goes to flops alone.
set command_inputs [get_ports {cfg_write cfg_read cfg_select}]
set_input_delay {*}$outside -max 450 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
# The data's earliest arrival is 30 ps: the top launches it from hub
# registers at least a clock-to-output and a channel's wire away, and the
# capture registers' gated branch sees the clock up to 60 ps after the mean at
# FF, which a 0 ps bound would turn into hold buffers on 270 inputs.
set configuration_inputs [get_ports {cfg_table[*] cfg_index[*] cfg_word[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$outside -max 750 $configuration_inputs
set_input_delay {*}$outside -min 30 $configuration_inputs
set_output_delay {*}$outside -max 650 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]
