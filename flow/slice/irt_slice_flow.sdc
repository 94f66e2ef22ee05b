# Constraints that the flow repairs against (ps, fF): the functional clock
# with scan_en left free, so that shift paths get their hold repair too

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

source $::env(IRT_CONSTRAINTS)/irt_slice_ports.sdc

# Scan ports. scan_en and scan_in carry data only in shift mode, at 10 ns,
# and are held or unused in func, so they get no 1 ns setup target here, which
# would stop the hold repair at their loads; only that repair.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 0 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 650 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
