# Level nie: the outline of releases 1.1 to 2.0 (1.6:1, sized for 62% starting utilization)
set die_width 197.694
set die_height 123.66
set edge_strip 15.0
set pair_channel 15.0
set row_gap 1.08
set weight_channel 30.0
set pass_column 6.0
set pin_span_west_east 0.90

# hand-off views
set handoff_cell nie_top

# floorplan check
set starting_utilization 62
set starting_utilization_range {61 63}
set covariance_south_half 1
