# irt_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock, shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# APB clock, shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 5 [get_clocks pclk]

# Derates and slew
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 100 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Scan chains
# Chains 0 to 34 shift on clk and chain 35 on pclk.
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_scan_inputs scan_en
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]
# scan_en is left free: it is high while the chains shift and falls before
# each capture edge and rises after it at the shift rate, so its paths to
# every SE pin and clock gate are timed, setup and hold. It takes its budget
# on clk above for the core's registers and on pclk here for the APB chain's.
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# Functional ports
# They carry no data while the chains shift, and keep their functional
# budgets so that every port stays constrained.
set header_inputs [get_ports {hdr_valid[*] hdr_header[*] hdr_tag[*] hdr_port_class[*]}]
set_input_delay {*}$core -max 350 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 350 [get_ports {hdr_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {hdr_ready[*]}]
set result_outputs [get_ports {vec_valid[*] vec_ports[*] vec_tag[*] vec_status[*] vec_link_up}]
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 500 [get_ports {vec_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {vec_credit[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous at the pins and pass two-flop
# synchronizers, so only the wire to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# No chain crosses between the clocks, and the functional crossings pass
# synchronizers as in functional mode, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# scan_en's budget on one clock is no path to the other clock's registers:
# each SE pin and clock gate is timed against its own clock above, and the
# crossing's hold is already false
set scan_enable_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set_false_path -setup -from [get_clocks clk] -through $scan_enable_loads -to [get_clocks pclk]
set_false_path -setup -from [get_clocks pclk] -through $scan_enable_loads -to [get_clocks clk]
