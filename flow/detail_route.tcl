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

# Count the violations left
set channel [open $out/reports/detail_route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "flow: $violations routing violations left"

write_stage $out/5_route.odb
stage_end
