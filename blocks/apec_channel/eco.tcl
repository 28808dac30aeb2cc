# apec_channel ECO

# Timing repair on the extracted layout
# Setup is repaired 0.05 ns past zero, the margin that the incremental route can take back.
set eco_repair 1
set eco_setup_margin 0.05
