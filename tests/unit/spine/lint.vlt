`verilator_config

// package constants that only the partition reads
lint_off -rule UNUSEDPARAM -file "*rtl/apec_pkg.sv"

// the spine chains have no cells before scan insertion
lint_off -rule UNUSEDSIGNAL -file "*rtl/apec.sv" -match "*scan_in*"

// history words carry 24 data bits in a 32-bit macro
lint_off -rule UNUSEDSIGNAL -file "*rtl/apec_history.sv" -match "*ram_out*"

// assertions are disabled by the synchronised reset that also clears the flops
lint_off -rule SYNCASYNCNET -file "*rtl/apec.sv" -match "*core_rst_sync_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/apec_sequencer.sv" -match "*rst_n*"
