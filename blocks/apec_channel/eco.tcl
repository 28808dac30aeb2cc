# apec_channel ECO

# Timing repair on the extracted layout
# The ECO had been left off, because its reroute made the partition worse (run P16). With the
# untouched cells locked during legalization and the nets with antenna diodes routed globally
# again, R3's routed partition went from -0.276 to -0.125 ns in one round.
set eco_repair 1
# Setup is repaired 0.15 ns past zero, because the nets that the repair touches come out longer once
# routed. In run R4 each round's repair read +0.05 ns and the routed partition -0.120 and -0.098 ns
# after it, and -0.050 ns after a third round (run E1).
set eco_setup_margin 0.15

# Buffers that the repairs may not use
# A buffer that a repair adds drives nets without parasitics until the next extraction. In release
# run R9 slew repair put two sg13g2_buf_1 on the reset tree's 0.14 and 0.30 pF nets (1.84 ns of
# slew), and the routed partition fell from -0.299 to -2.369 ns on a reset recovery path.
set eco_weak_buffers {sg13g2_buf_1 sg13g2_buf_2}

# SRAM input buffers
# The partition's delay cells stay beside the tap SRAMs, and R6's partition met every SRAM slew
# limit without these buffers.
set eco_sram_input_buffers 0

# Rounds that repair setup by sizing alone
# From this round on, setup repair resizes cells within their footprints and adds, clones or removes
# no buffer, so that it sees the extraction of the routes that stay.
set eco_sizing_round 3

# Estimate for the nets that the repairs make
# On R10's routed partition one round with the estimate ended at +0.008 ns on its extraction, where
# R10's first round without it ended at -0.144 ns.
set eco_estimate 1
