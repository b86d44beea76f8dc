# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 55 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# SHIFT MODE
# Scan shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the core reset straight from rst_n during shift.
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS
set core_inputs [get_ports {q_valid q_data* s_valid s_data* o_ready}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {q_ready s_ready o_valid o_data*}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SCAN CHAINS
# Chain 0 is the fabric domain, every other chain the core domain.
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# CORE RESET
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asserted and released asynchronously, and in test mode reaches the
# core flops directly. It is bounded to one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The configuration levels and the snapshot cross between the domains as in
# functional mode, and keep the same bound and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and need levels cross back through two-flop synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
