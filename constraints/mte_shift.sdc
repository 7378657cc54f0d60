# Mask-test engine, scan shift mode

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Derates and transition limits
source constraints/long_life.tcl

# Test inputs
# Shifting holds both at 1, which selects the scan data of every flip-flop and
# passes the reset pins straight through the synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports of the main clock
set main_clock [at_mean_arrival clk]
set main_inputs [get_ports {in_valid in_data[*] in_col_last in_rec_last scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set main_outputs [get_ports {in_ready res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay -max 16.0 {*}$main_clock $main_inputs
set_input_delay -min 0.0 {*}$main_clock $main_inputs
set_output_delay -max 16.0 {*}$main_clock $main_outputs
set_output_delay -min 0.0 {*}$main_clock $main_outputs

# Ports of the ring clock
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*] ring_node_id[*] scan_in[9]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*] scan_out[9]}]
set_input_delay -max 16.0 {*}$ring_clock $ring_inputs
set_input_delay -min 0.0 {*}$ring_clock $ring_inputs
set_output_delay -max 16.0 {*}$ring_clock $ring_outputs
set_output_delay -min 0.0 {*}$ring_clock $ring_outputs

# Asynchronous resets
# Both resets act directly on the flip-flops while shifting, so their pins get a
# delay bound instead of a budget, and no hold check. The zero input delay only
# gives each pin an arrival to count the bound from.
set_input_delay 0.0 {*}$main_clock [get_ports rst_n]
set_input_delay 0.0 {*}$ring_clock [get_ports ring_rst_n]
set_max_delay 8.533 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock-domain crossings
# No chain crosses between the clocks. The bound of the functional mode stays on
# the capture paths that remain.
set_max_delay 8.533 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.533 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
