# apec ECO

# Timing repair on the extracted layout
set eco_repair 1
set eco_setup_margin 0.05
