# apec ECO

# Timing repair on the extracted layout
set eco_repair 1
# Setup is repaired 0.3 ns past zero, because the nets that the repair touches come out longer once
# routed. In run T12 the second round read +0.152 ns with a margin of 0.15 ns, and the routed top
# -0.056 ns on the solver's register file.
set eco_setup_margin 0.3

# Buffers that the repairs may not use
# The top's repair buffers can drive nets across the spine, which no estimate covers until the next
# round's extraction.
set eco_weak_buffers {sg13g2_buf_1 sg13g2_buf_2}

# SRAM input buffers
# Hold repair shares delay cells between history SRAM inputs and scan paths across the spine, and
# an SRAM input over 0.45 ns of slew at the slow corner, three quarters of the SRAMs' 0.595 ns limit,
# takes a buffer too. In run T12 a shared address net to two stacked SRAMs and a write data net
# without a delay cell ended at 0.60 to 0.63 ns.
set eco_sram_input_buffers 1
set eco_sram_input_slew 0.45

# Rounds that repair setup by sizing alone
# From this round on, setup repair resizes cells within their footprints and adds, clones or removes
# no buffer, so that it sees the extraction of the routes that stay.
set eco_sizing_round 3

# Estimate for the nets that the repairs make
# The top's repairs take wire load models on the nets that they make. On R10's routed top one round
# with the estimate read +0.308 ns and ended at -0.359 ns on its extraction (a history SRAM write
# data path through two buffers that its slew repair had added), where R10's first round without it
# ended at +0.004 ns.
set eco_estimate 0
