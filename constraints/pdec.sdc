# the flow leaves scan_en and test_mode free, so shift paths are timed and get hold repair during layout
set clk_period 1000
set hclk_period 2500

source constraints/clocks.sdc
source constraints/electrical.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
