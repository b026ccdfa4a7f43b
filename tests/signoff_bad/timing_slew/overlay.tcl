# a clock-path transition limit of 30 ps, which the routed trees do not meet
set_max_transition -clock_path 30 [all_clocks]
