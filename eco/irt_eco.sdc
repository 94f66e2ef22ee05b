# ECO revision: the aging rule on hold and transition (ps), read after a level's own constraints

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
