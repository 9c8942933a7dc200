# the core clock's period in ps comes from the grade: 1000 at 1.0 GHz, 909 at 1.1 GHz
set clk_period $::env(CLK_PERIOD)
set hclk_period 2500

source constraints/clocks.sdc

# scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode low in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/electrical.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
