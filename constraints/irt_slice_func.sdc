# Functional mode of the slice (ps, fF)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# scan_en is held low in functional mode, so every scan flop takes D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] irt_slice_ports.sdc]

# Scan ports. The chains carry no data in functional mode, and the top
# drives scan_in from its pins or the previous slice's chain within 300 ps.
set_input_delay {*}$outside -max 300 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 650 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
