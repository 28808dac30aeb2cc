# Extraction ahead of the timing ECO
# This runs in a session of its own, because extraction drops the router's patches from the wires
# that the ECO's route must then keep.

source flow/open.tcl
source flow/extract.tcl
stage_start eco_extract
open_database $out/5_route.odb
extract_corners $out/5_route
stage_end
