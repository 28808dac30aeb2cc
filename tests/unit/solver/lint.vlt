`verilator_config
// kit cell models and the shared package are not ours to lint
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule UNUSEDPARAM -file "*/apec_pkg.sv"

// fraction bits below the solver word and bits above it after normalisation are dropped on purpose
lint_off -rule UNUSEDSIGNAL -file "*/apec_solver.sv" -match "*'product'*"
lint_off -rule UNUSEDSIGNAL -file "*/apec_solver.sv" -match "*'shift_result'*"
