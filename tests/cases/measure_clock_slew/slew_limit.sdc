# A clock-path slew limit that no tree of the kit meets, appended to the slice's
# functional constraints
set_max_transition -clock_path 20 [all_clocks]
