# Detailed route

source flow/open.tcl
stage_start detail_route
open_database $out/5_1_grt.odb
source $tech/routing.tcl
if {![grt::have_routes]} {
  error "flow: $out/5_1_grt.odb holds no global routes"
}

# Route
detailed_route -output_drc $out/reports/detail_route_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1

# Repair antennas left by the route
# Each round places diodes on the nets that still break the ratio and reroutes only those nets.
set rounds 0
while {[check_antennas -report_file $out/reports/detail_route_antennas.txt] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out/reports/detail_route_drc.rpt -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1
  incr rounds
}

# Count the violations left
set channel [open $out/reports/detail_route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "flow: $violations routing violations left"

write_stage $out/5_route.odb
stage_end
