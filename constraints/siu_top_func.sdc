# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 1876 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 55 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# FUNCTIONAL MODE
# Test mode only bypasses the core reset synchronizer, so it is held low here.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low in functional operation and changes only between
# shift and capture, with the test clocks at 10 ns, so it is not timed at speed.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files ship a typical view only, so they take twice the derate.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# QUADS AND SETUP PACKETS
set quads [get_ports {q_valid q_data*}]
set_input_delay {*}$core -max 425 $quads
set_input_delay {*}$core -min 0 $quads
set setups [get_ports {s_valid s_data*}]
set_input_delay {*}$core -max 375 $setups
set_input_delay {*}$core -min 0 $setups
set_output_delay {*}$core -max 515 [get_ports {q_ready s_ready}]
set_output_delay {*}$core -min 0 [get_ports {q_ready s_ready}]

# OUTPUT SAMPLES
set samples [get_ports {o_valid o_data*}]
set_output_delay {*}$core -max 515 $samples
set_output_delay {*}$core -min 0 $samples
set_input_delay {*}$core -max 425 [get_ports o_ready]
set_input_delay {*}$core -min 0 [get_ports o_ready]

# AHB-LITE
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 940 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -max 940 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# TEST PORTS
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# CORE RESET
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asserted and released asynchronously and enters a two-flop
# synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The request, acknowledge and need levels cross through two-flop
# synchronizers, and the snapshot is held stable while the synchronized
# request qualifies the shadow load. Each crossing is bounded to one core
# period so the snapshot settles before the request is seen, and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and need levels cross through two-flop synchronizers on hclk.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
