# Constraints that the flow repairs against (ps, fF): the functional clock
# with scan_en left free, so that shift paths get their hold repair too

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

source $::env(IRT_CONSTRAINTS)/irt_slice_ports.sdc

# Scan ports. scan_en is static in both modes (held low in func, shifting at
# 10 ns in shift), so its tree to every SE pin gets no 1 ns setup target here,
# only the hold repair. scan_in keeps its functional budget.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 650 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
