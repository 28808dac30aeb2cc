# apec_channel functional mode

# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
# Hold scan_en and test_mode low, because the functional mode neither shifts the chains nor bypasses the reset.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# scan_en is untimed in both modes. It reaches the pin within 12 ns after an active edge of the 40 ns shift clock,
# which leaves it 28 ns to settle at every SCE pin before the next.

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# step scaling
# The step code loads with the solver's last word, and the first scaled row is taken seven cycles later
# (assertion step_settled in the error history), so its paths into the partial products get two cycles.
set step_code [get_cells u_error_history/step_size*]
set partial_products [get_cells {u_error_history/partial_low* u_error_history/partial_high*}]
set_multicycle_path 2 -setup -from $step_code -to $partial_products
set_multicycle_path 1 -hold -from $step_code -to $partial_products

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# spine buses
set spine_inputs [get_ports {regressor_* desired_* solver_* config_*}]
set_input_delay {*}$core_edge -max 4.3 $spine_inputs
set_input_delay {*}$core_edge -min 0.0 $spine_inputs

# synchronised core reset
set_input_delay {*}$core_edge -max 3.6 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]

# residual
set_output_delay {*}$core_edge -max 4.3 [get_ports residual_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports residual_*]

# scan chains
set_input_delay {*}$core_edge -max 4.3 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
