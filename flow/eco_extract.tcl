# Extraction ahead of the timing ECO

# Extract in a session of its own
# Extraction drops the router's patches from the wires that the ECO's route must keep.
source flow/open.tcl
source flow/extract.tcl
source flow/eco_rounds.tcl
stage_start eco_extract
set eco_input [eco_round_input $env(ECO_ROUND)]
open_database $out/$eco_input.odb
extract_corners $out/$eco_input
stage_end
