# Mask-test engine, functional mode

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 8.533 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Derates and transition limits
source constraints/long_life.tcl

# Test inputs
# Sign-off holds scan_en and test_mode at 0 here. The flow leaves them free, so
# that shift and capture paths are placed and repaired with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Sample interface
set main_clock [at_mean_arrival clk]
set sample_inputs [get_ports {in_valid in_data[*] in_col_last in_rec_last}]
set_input_delay -max 3.8 {*}$main_clock $sample_inputs
set_input_delay -min 0.0 {*}$main_clock $sample_inputs
set_output_delay -max 4.3 {*}$main_clock [get_ports in_ready]
set_output_delay -min 0.0 {*}$main_clock [get_ports in_ready]

# Result interface
set_output_delay -max 4.3 {*}$main_clock [get_ports res_*]
set_output_delay -min 0.0 {*}$main_clock [get_ports res_*]

# Test ports of the main clock
set test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay -max 3.8 {*}$main_clock $test_inputs
set_input_delay -min 0.0 {*}$main_clock $test_inputs

# Test mode and scan enable
# Both are static in every mode that is signed off, and the tester changes
# scan_en only between a shift and a capture, with a shift period to settle.
# The flow, which leaves them free, therefore gives their trees to the 6,664
# flip-flops the whole main clock period instead of the sample inputs' budget.
set_input_delay -max 0.0 {*}$main_clock [get_ports {test_mode scan_en}]
set_input_delay -min 0.0 {*}$main_clock [get_ports {test_mode scan_en}]
set_output_delay -max 4.3 {*}$main_clock $test_outputs
set_output_delay -min 0.0 {*}$main_clock $test_outputs

# Ring interface
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay -max 16.0 {*}$ring_clock $ring_inputs
set_input_delay -min 0.0 {*}$ring_clock $ring_inputs
set_output_delay -max 16.0 {*}$ring_clock $ring_outputs
set_output_delay -min 0.0 {*}$ring_clock $ring_outputs

# Test ports of the ring clock
# Chain 9 shifts on ring_clk, so its ports count from that clock.
set_input_delay -max 3.8 {*}$ring_clock [get_ports scan_in[9]]
set_input_delay -min 0.0 {*}$ring_clock [get_ports scan_in[9]]
set_output_delay -max 4.3 {*}$ring_clock [get_ports scan_out[9]]
set_output_delay -min 0.0 {*}$ring_clock [get_ports scan_out[9]]

# Asynchronous resets
# Both resets are synchronized inside, so their pins get a delay bound instead of
# a budget, and no hold check. The zero input delay only gives each pin an
# arrival to count the bound from, and one main clock period keeps the reset tree short.
set_input_delay 0.0 {*}$main_clock [get_ports rst_n]
set_input_delay 0.0 {*}$ring_clock [get_ports ring_rst_n]
set_max_delay 8.533 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock-domain crossings
# The handshake holds its fields while the level crosses two synchronizer stages,
# so one main clock period bounds the skew between a level and its fields.
set_max_delay 8.533 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.533 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
