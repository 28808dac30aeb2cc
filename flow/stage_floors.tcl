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
# Detailed routing repairs nothing, so route starts from this slack less whatever the extraction
# reads slower than this stage's estimate (0.209 ns in the partition and 0.265 ns at the top in
# release run R11). A stage at this floor then misses the route floor unless the extraction reads
# better than the estimate.
set stage_floors(global_route) -0.25

# Detailed route
# Judged on the extraction of 5_route.odb, before the routed ECO. The ECO repairs setup too, but
# each of its repairs moves cells and reroutes nets on a finished layout, so routing must already
# hand it a layout that meets setup.
set stage_floors(route) 0.0

# Routed ECO
# Judged on the extraction of 6_final.odb. Sign-off needs positive slack on the extracted layout,
# and only fill follows the ECO.
set stage_floors(eco) 0.0
