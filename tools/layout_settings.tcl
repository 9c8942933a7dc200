# the placer keeps the netlist's logic and inverters, so the placed netlist stays provable against the RTL
set_opt_config -keep_logic 1
