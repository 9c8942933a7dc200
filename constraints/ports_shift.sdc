# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port at a fifth of the shift period
set core_delay [expr {0.2 * $clk_period}]
set fabric_delay [expr {0.2 * $hclk_period}]

# core ports
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  fill_valid fill_last fill_line* fill_data* fetch_valid fetch_line* fetch_next_line* fetch_addr* redir_in_*}]
set_input_delay {*}$core -max $core_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  fill_ready fill_done* fetch_ready mark_* redir_out_*}]
set_output_delay {*}$core -max $core_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* scan_in[7]}]
set_input_delay {*}$fabric -max $fabric_delay $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {hrdata* hreadyout hresp scan_out[7]}]
set_output_delay {*}$fabric -max $fabric_delay $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
