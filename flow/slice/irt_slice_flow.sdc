# Constraints that the flow repairs against (ps, fF): the functional clock
# with scan_en left free, so that shift paths get their hold repair too

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

source $::env(IRT_CONSTRAINTS)/irt_slice_ports.sdc

# Scan ports. scan_en is held low in func and changes only with the clock at
# 10 ns in shift, so its tree to every SE pin is given 10 ns here, as in the
# shift mode, and only its hold is repaired at 1 ns. With a 1 ns target the
# repair strung 20 buffers along the SE pins and the routed slice read
# -96 ps on them (R26). scan_in keeps its functional budget.
set_input_delay {*}$outside -max -9000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 650 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
