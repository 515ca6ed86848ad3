# a clock-path transition limit that the routed slice cannot meet
set_max_transition 20 -clock_path [all_clocks]
