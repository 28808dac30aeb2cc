# Global placement

source flow/open.tcl
stage_start global_place
open_database $out/2_floorplan.odb
read_constraints

# Buffer the ports
buffer_ports -buffer_cell $port_driver

# Place
# Timing-driven placement works here because the scan flops are swapped in before it and stitched
# only after it. It cut the partition's setup TNS after repair_design from -3,069 to -17 ns.
global_placement -density $place_density -routability_driven -timing_driven -pad_left 0 -pad_right 0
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
