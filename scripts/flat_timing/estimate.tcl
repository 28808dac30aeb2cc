# Placed views with estimated parasitics

source $env(TECH_DIR)/setup.tcl
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
puts "flat_timing: reading $env(DATABASE)"
read_db $env(DATABASE)

# Write the netlist and the estimate
# estimate_parasitics writes one file for each corner, with the corner's name added.
write_verilog -remove_cells $fill_cells $env(VIEW).v
source $env(TECH_DIR)/rc.tcl
estimate_parasitics -placement -spef_file $env(VIEW).spef
puts "flat_timing: wrote $env(VIEW).v and its parasitics"
