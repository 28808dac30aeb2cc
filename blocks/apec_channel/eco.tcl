# apec_channel ECO

# Timing repair on the extracted layout
# The partition leaves the ECO off. In run P13 it read +0.051 ns after its repair, but the routed
# result was -1.208 ns against -0.435 ns before it, because a long-wire buffer from repair_design
# drove 0.30 pF once routed and cost the reset tree 1.4 ns, and nets it joined were routed longer
# than estimated. Without repair_design, setup repair stopped with RSZ-0074 on a joined net.
set eco_repair 0
set eco_setup_margin 0.05
