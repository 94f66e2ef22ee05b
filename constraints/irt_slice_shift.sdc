# Scan shift mode of the slice (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

source [file join [file dirname [info script]] irt_slice_ports.sdc]

# Scan ports
# scan_en is left free: it is high while the chains shift and falls before
# each capture edge and rises after it at the shift rate, so its paths to
# every SE pin and clock gate are timed here, setup and hold, together with
# the scan and functional data paths at 10 ns.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
