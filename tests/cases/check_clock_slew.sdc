source constraints/lamegor_me_func.sdc

set_max_transition -clock_path 60 [get_clocks clk_core]
