# ECO revision: the aging rule on hold and transition (ps), read after a level's own constraints

set_clock_uncertainty -hold 10 [all_clocks]

# Signal nets only. The clock tree is frozen with the base, so its pins keep
# the base's 100 ps limit.
set_max_transition 75 -data_path [all_clocks]
