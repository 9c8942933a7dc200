# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# the core's neighbours on clk are binned with it, so each budget is a share of the period

# fill from the L2 interface
set fill_inputs [get_ports {fill_valid fill_last fill_line* fill_data*}]
set_input_delay {*}$core -max [expr {0.55 * $clk_period}] $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max [expr {0.55 * $clk_period}] [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# fill done to the fetch unit
set_output_delay {*}$core -max [expr {0.42 * $clk_period}] [get_ports fill_done*]
set_output_delay {*}$core -min 0 [get_ports fill_done*]

# fetch request
set fetch_inputs [get_ports {fetch_valid fetch_line* fetch_next_line* fetch_addr*}]
set_input_delay {*}$core -max [expr {0.38 * $clk_period}] $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max [expr {0.38 * $clk_period}] [get_ports fetch_ready]
set_output_delay {*}$core -min 0 [get_ports fetch_ready]

# marks to the decoder
set_output_delay {*}$core -max [expr {0.42 * $clk_period}] [get_ports mark_*]
set_output_delay {*}$core -min 0 [get_ports mark_*]

# redirect feedthrough
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports redir_in_*]
set_input_delay {*}$core -min 0 [get_ports redir_in_*]
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports redir_out_*]
set_output_delay {*}$core -min 0 [get_ports redir_out_*]

# core reset from the reset controller beside the north edge
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# test ports at a fifth of their clock's period, as in shift mode
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max [expr {0.20 * $clk_period}] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max [expr {0.20 * $clk_period}] $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# AHB-Lite on the fabric clock
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
