# Global placement

source flow/open.tcl
stage_start global_place
open_database $out/2_floorplan.odb
read_constraints

# Buffer the ports
buffer_ports -buffer_cell $port_driver

# Place
# Timing-driven placement stays off, since scan runs on this kit are proven only without it.
global_placement -density $place_density -routability_driven -pad_left 0 -pad_right 0
estimate_parasitics -placement

# Stitch the scan chains by location
source flow/scan.tcl
global_connect
estimate_parasitics -placement

# Report
report_timing_summary $out/reports/global_place_timing.txt
report_design_area

write_stage $out/3_1_global_place.odb
stage_end
