source constraints/func.sdc

# A clock-path slew limit far below what any tree reaches.
set_max_transition -clock_path 5 [all_clocks]
