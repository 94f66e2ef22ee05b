# Slew repair strings buffers in a chain along a row of loads (30 stages on
# the select of the queue's output register, 1.2 ns), and only setup repair
# restructures them. Each repair undoes a little of the other, so both run
# twice.
repair_timing_helper -setup
repair_design_helper
repair_timing_helper -setup
