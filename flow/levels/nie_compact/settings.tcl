# Level nie_compact: the compact derivative, 1.6:1 at about 70% starting utilization
# 430 rows of 0.27 um and the two margin rows give the height; the width is 1.6 times it, a whole number of sites
# (3,456 of 0.054 um). 186.624 x 116.64 um = 21,767.8 um2.
set die_width 186.624
set die_height 116.64
set edge_strip 14.0
set pair_channel 15.0
set row_gap 1.08
set pass_column 6.0
set pin_span_west_east 0.90

# hand-off views
# A chip can place both levels, so this level's views carry a cell name of their own. The layout that sign-off reads
# keeps nie_top.
set handoff_cell nie_compact_top

# floorplan check
# The die area limit of 21,845 um2 is 70% starting utilization, so the range starts there.
set starting_utilization 70
set starting_utilization_range {70 71}
set covariance_south_half 0
