# apec clock tree

# Tree shape
# The kit's Liberty limits every net to a fanout of 8, clock nets included, so a leaf buffer
# drives 8 sinks at most and the root is buffered every 100 um on its way across the die.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_macro_cluster_size 8

# History SRAM inputs
# Their data inputs need 0.91 ns of hold at the slow corner, the address 0.85 ns.
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $history_sram"] -filter "direction == input"]

# Repair margins
# Setup is repaired 0.2 ns past zero after the tree, because it read 0.58 ns worse at global
# route than after the tree in run P7.
set setup_margin 0.2
set hold_margin 0.05

# Route repair
# Slew and hold are left to the tree and the routed ECO. On the top's global routes, clock nets in
# the spine detoured up to 35 times their length and hold read -5.0 ns on that estimate (run T7).
# A repair buffer placed above a partition, more than 100 rows from a free row, stopped
# legalization with DPL-0036 (run T6).
set route_repair 0

# Global route settings
# With the technology's adjustments (65% of Metal2 and half of Metal3 held back for pin access),
# the spine's global route needed 27 extra rounds to clear its overflow and detoured nets by up to
# 35 times their length (run T8), which left nets of 1.4 pF after detailed routing. The top gives
# more of both layers to routing, and lets the worst tenth of the nets by slack go first.
set layer_adjustments {Metal2 0.35 Metal3 0.3}
set critical_nets_percentage 10

# SRAM clock branches
# Leave the history SRAMs' clock pins without balancing delay buffers.
set early_macro_clocks 1

# Partition clock branch
# Each partition's clock pin gets its own buffer this far outside the partition's edge.
set partition_clock_pin core_clk
set partition_clock_offset 10
