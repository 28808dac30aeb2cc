# apec scan shift mode

# shift clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]

# clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
# Hold scan_en and test_mode high, so every flip-flop takes its scan input, the clock gates stay open and the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# scan_en is untimed in both modes. The tester changes it within 10 ns after an active edge, as any shift input,
# which leaves it 30 ns to settle at every SCE pin before the next.

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set adc_edge [at_mean_arrival adc_clk]

# core clock ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {tx_tdata* tx_tuser tx_tlast tx_tvalid res_tready}] $core_scan_in]
set core_outputs [concat [get_ports {tx_tready res_tdata* res_tuser res_tvalid}] $core_scan_out]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# converter clock ports
set adc_inputs [get_ports {rx_tdata* rx_tvalid scan_in[20]}]
set adc_outputs [get_ports {rx_tready scan_out[20]}]
set_input_delay {*}$adc_edge -max 10.0 $adc_inputs
set_input_delay {*}$adc_edge -min 0.0 $adc_inputs
set_output_delay {*}$adc_edge -max 10.0 $adc_outputs
set_output_delay {*}$adc_edge -min 0.0 $adc_outputs

# resets
# With test_mode high both reset ports reach every flip-flop of their domains directly. The tester holds them
# inactive while it shifts, so bound them to the shift period less the tester's 10 ns and drop removal.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# receive FIFO crossing
# The two shift clocks are not balanced against each other, and the FIFO's functional paths stay timed
# through the scan flip-flops' data pins. Keep the functional bound of one core period on them, with clock
# latency ignored, and drop only their hold checks.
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
# With test_mode high, read_running reaches the reset pins of the FIFO's write side through the bypass of
# u_write_clear_sync. The request stays high while the tester holds the resets inactive, so bound the path like
# the reset ports and drop removal.
set read_running [get_cells u_rx_fifo.read_running_reg]
set_max_delay 30.0 -ignore_clock_latency -from $read_running -to [get_clocks adc_clk]
set_false_path -hold -from $read_running -to [get_clocks adc_clk]
