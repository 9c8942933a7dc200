# the flow leaves scan_en and test_mode free, so shift paths are timed and get hold repair during layout
# the core clock's period in ps comes from the grade: 1000 at 1.0 GHz, 909 at 1.1 GHz
set clk_period $::env(CLK_PERIOD)
set hclk_period 2500

source constraints/clocks.sdc
source constraints/electrical.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
