# the sticky parity error and the core's reset state reach the fabric through two-flop synchronizers, and the
# debug word is held until its acknowledge has crossed, so these paths need only a bound on wire and cell delay
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# enable and parity inject reach the core through two-flop synchronizers, and the request data is held stable
# behind its four-phase handshake, so these paths need only the same bound
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
