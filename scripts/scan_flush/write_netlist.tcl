# Netlist of a placed database

read_db $env(DATABASE)
write_verilog $env(NETLIST)
puts "scan_flush: wrote $env(NETLIST)"
