# A clock path slew limit of 60 ps on both clocks, which the unbuffered
# clock nets of a placed database cannot meet
set_max_transition -clock_path 60 [get_clocks {core_clk reg_clk}]
