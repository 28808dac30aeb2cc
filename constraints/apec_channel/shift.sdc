# apec_channel scan shift mode

# shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
# Hold scan_en and test_mode high, so every flip-flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# scan_en is untimed in both modes. It reaches the pin within the 12 ns shift budget below, which leaves it
# 28 ns to settle at every SCE pin before the next active edge.

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# every port
# Give every port the top's 10 ns shift budget plus 2 ns for the top-level route to the partition edge.
set shift_inputs [get_ports {core_rst_n regressor_* desired_* solver_* config_* scan_in*}]
set_input_delay {*}$core_edge -max 12.0 $shift_inputs
set_input_delay {*}$core_edge -min 0.0 $shift_inputs
set shift_outputs [get_ports {residual_* scan_out*}]
set_output_delay {*}$core_edge -max 12.0 $shift_outputs
set_output_delay {*}$core_edge -min 0.0 $shift_outputs
