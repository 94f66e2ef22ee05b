# irt_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 5 [get_clocks pclk]

# Scan held off
# scan_en is low in functional mode, which selects the functional data input
# of every scan flop and opens every clock gate by its enable alone.
set_case_analysis 0 [get_ports scan_en]

# Derates and slew
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 100 [current_design]

# Drivers and loads
set header_inputs [get_ports {hdr_valid[*] hdr_header[*] hdr_tag[*] hdr_port_class[*]}]
set result_outputs [get_ports {vec_valid[*] vec_ports[*] vec_tag[*] vec_status[*] vec_link_up}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Header links
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 350 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 350 [get_ports {hdr_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {hdr_ready[*]}]

# Result links
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 500 [get_ports {vec_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {vec_credit[*]}]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports
# The chains carry no data in functional mode. Their ports get a nominal
# 50 ps, which only keeps every port and slice scan pin constrained, and
# leaves a far slice's scan_out its own 350 ps and about 550 ps of wire.
# Chain 35 shifts on pclk, the others on clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 50 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 50 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb -max 50 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 50 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]
# With scan_en held at 0 no scan flop samples its scan input, so nothing that
# enters at a scan input port is ever taken by a register in this mode.
# make own-scan-ports proves it on both levels' final netlists: every scan_in
# port reaches, through buffers alone, only scan inputs of flops whose scan
# enable comes from scan_en (make own-scan-ports-bad is its failing run). The
# ports' paths get two cycles, which keeps them bounded: at one, scan_in[20]
# missed by 50 ps over its 640 um to u_slice5 (R33).
set_multicycle_path 2 -setup -from [get_ports $core_scan_inputs]
set_multicycle_path 1 -hold -from [get_ports $core_scan_inputs]

# Configuration commands
# The register file loads cfg_select, cfg_table, cfg_index, cfg_word and
# cfg_wdata (the configuration data registers and the staging words) one
# cycle before it pulses cfg_write or cfg_read, and a slice samples them only
# with that pulse, so their paths into the slices have two cycles. The
# assertion on the configuration command timing in irt_top checks that none
# of them changes in the cycle before a pulse, in every bench run, and
# tb/bench_bad_command.sh sees it fail with the pulse one cycle earlier. The
# hold check stays on the launching edge. The strobes themselves keep one
# cycle.
set command_fields [get_pins {u_slice*/cfg_select u_slice*/cfg_table[*] u_slice*/cfg_index[*] u_slice*/cfg_word[*] u_slice*/cfg_wdata[*]}]
set_multicycle_path 2 -setup -through $command_fields
set_multicycle_path 1 -hold -through $command_fields

# Resets
# rst_n and presetn are asynchronous at the pins and pass two-flop
# synchronizers, so only the wire to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The request, acknowledge, interrupt and core reset pass two-flop
# synchronizers, and the address, data and response are held stable while
# they cross. The bound keeps each crossing inside one clk cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
