set clk_period 10000
set hclk_period 10000

source constraints/clocks.sdc

# scan enable high in shift mode
set_case_analysis 1 [get_ports scan_en]
# test mode high in shift mode
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc
source constraints/ports_shift.sdc
source constraints/crossings.sdc
