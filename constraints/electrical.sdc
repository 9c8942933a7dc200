# design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]
