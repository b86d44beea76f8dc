# CORE CLOCK
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAM and register files ship a typical view only, so they take twice the derate.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# DRIVERS AND LOADS
# The partition views are written with the drivers taken off again.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ISSUE, GRADIENT, POP AND MODE INPUTS
set registered_inputs [get_ports {rst_n iss_* grd_* res_pop cfg_round}]
set_input_delay {*}$outside -max 160 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# RESULT OUTPUTS
set results [get_ports res_* -filter "direction == output"]
set_output_delay {*}$outside -max 160 $results
set_output_delay {*}$outside -min 0 $results

# TEST PORTS
# Scan enable is held low in functional operation and changes only between
# shift and capture, with the test clocks at 10 ns, so it is not timed at speed.
set_case_analysis 0 [get_ports scan_en]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
