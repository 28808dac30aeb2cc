# Setup slack floors

# Worst setup slack at the slow corner (ns) that each stage must reach, on both levels. The
# signed-off run meets every floor, and a stage below its floor is not passed on to the next.

# Placement
# Five percent of the 7.142 ns period. Clocks are still ideal here, and the repair after the tree
# has to win back what is left, besides the skew that the tree adds.
set stage_floors(place) -0.357

# Clock tree
# The tree is built and hold is repaired, so the slack is on propagated clocks. Global route
# repairs again, but it is slow, so the stage hands on at most 0.30 ns to it.
set stage_floors(cts) -0.30

# Global route
# The global route estimate reads slower than the extracted layout on this kit, and detailed
# routing repairs nothing, so no more than 0.25 ns may be left for extraction to win back.
set stage_floors(global_route) -0.25

# Detailed route
# Sign-off needs positive slack on the extracted layout, and no repair follows this stage.
set stage_floors(route) 0.0
