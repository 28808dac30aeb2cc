# apec functional mode

# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]

# converter clock
create_clock -name adc_clk -period 28.571 [get_ports adc_clk]

# clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
# Hold scan_en and test_mode low, because the functional mode neither shifts the chains nor bypasses the reset synchronisers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# scan_en is untimed in both modes. The tester changes it within 10 ns after an active edge of the 40 ns shift
# clocks, which leaves it 30 ns to settle at every SCE pin before the next.

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set adc_edge [at_mean_arrival adc_clk]

# transmit stream
set tx_inputs [get_ports {tx_tdata* tx_tuser tx_tlast tx_tvalid}]
set_input_delay {*}$core_edge -max 2.5 $tx_inputs
set_input_delay {*}$core_edge -min 0.0 $tx_inputs
set_output_delay {*}$core_edge -max 3.2 [get_ports tx_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports tx_tready]

# residual stream
set res_outputs [get_ports {res_tdata* res_tuser res_tvalid}]
set_output_delay {*}$core_edge -max 3.2 $res_outputs
set_output_delay {*}$core_edge -min 0.0 $res_outputs
set_input_delay {*}$core_edge -max 2.5 [get_ports res_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_tready]

# receive stream
set rx_inputs [get_ports {rx_tdata* rx_tvalid}]
set_input_delay {*}$adc_edge -max 12.9 $rx_inputs
set_input_delay {*}$adc_edge -min 0.0 $rx_inputs
set_output_delay {*}$adc_edge -max 12.9 [get_ports rx_tready]
set_output_delay {*}$adc_edge -min 0.0 [get_ports rx_tready]

# core scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 2.5 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 3.2 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# converter scan chain
set_input_delay {*}$adc_edge -max 2.5 [get_ports {scan_in[20]}]
set_input_delay {*}$adc_edge -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$adc_edge -max 3.2 [get_ports {scan_out[20]}]
set_output_delay {*}$adc_edge -min 0.0 [get_ports {scan_out[20]}]

# resets
# Both resets assert asynchronously and are released through two-flop synchronisers, and the core takes adc_rst_n
# through a two-flop apec_sync, so no edge of either clock times them. Bound the route from each port to its
# synchronisers to one core period and drop removal.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# receive FIFO crossing
# adc_clk and core_clk are asynchronous. Each FIFO pointer is Gray-coded and enters the other domain through
# an apec_sync, and a word is read only after the synchronised write pointer shows it written, two core_clk
# edges after the pointer arrives. Bound the pointer and word paths to one core period with clock latency
# ignored, which keeps the pointer bits within a period of each other and every word settled before it is
# read, and drop only their hold checks.
set write_pointer_sync [get_cells u_rx_fifo.u_write_pointer_sync.stage1*]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks adc_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks adc_clk] -to $write_pointer_sync
set entries [get_cells u_rx_fifo.g_entry*.entry*]
set_max_delay 7.142 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]
set read_pointer_sync [get_cells u_rx_fifo.u_read_pointer_sync.stage1*]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# receive FIFO handshakes
# The overrun level and its end each cross through a one-bit apec_sync. Bound them like the pointers and drop
# their hold checks.
set adc_handshake_sync [get_cells u_rx_fifo.u_overrun_done_sync.stage1*]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to $adc_handshake_sync
set_false_path -hold -from [get_clocks core_clk] -to $adc_handshake_sync
set overrun_sync [get_cells u_rx_fifo.u_overrun_sync.stage1*]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks adc_clk] -to $overrun_sync
set_false_path -hold -from [get_clocks adc_clk] -to $overrun_sync

# receive FIFO write clear
# read_running, the core's synchronised copy of adc_rst_n, enters the adc_clk domain only at the reset pins of
# u_write_clear_sync, whose request it holds high while the core reads. That apec_reset_sync asserts the write
# side's clear asynchronously once the request falls and releases it after two adc_clk edges. Bound the path
# like a reset port's and drop removal.
set read_running [get_cells u_rx_fifo.read_running_reg]
set_max_delay 7.142 -ignore_clock_latency -from $read_running -to [get_clocks adc_clk]
set_false_path -hold -from $read_running -to [get_clocks adc_clk]
