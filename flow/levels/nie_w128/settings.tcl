# Level nie_w128: release 2.0 with both weight sets in four fakeram7_128x64, 1.6:1 at about 62% starting utilization
# 432 rows of 0.27 um and the two margin rows give the height; the width is 1.6 times it, a whole number of sites
# (3,472 of 0.054 um). 187.488 x 117.18 um = 21,969.8 um2.
set die_width 187.488
set die_height 117.18
set edge_strip 14.0
set pair_channel 14.0
set row_gap 1.08
set weight_channel 30.0
set pass_column 6.0
set pin_span_west_east 0.90

set memories {fakeregfile_128x64 fakeram7_128x64}

# hand-off views
set handoff_cell nie_w128_top

# floorplan check
# 2.0's standard cells with the new memories fill 62.0% of the outline; the weight store's own cells add a little.
set starting_utilization 62
set starting_utilization_range {62 63}
set covariance_south_half 1

# constraints
# The level reads 2.0's constraints with the memory derate on its own memories, written by make into the build folder
# (flow/levels/nie_w128/level.mk). Every read of constraints/NAME.sdc in this level's stages reads that copy.
if {[info commands read_sdc] ne "" && [info commands ::level_read_sdc] eq ""} {
  rename ::read_sdc ::level_read_sdc
  proc ::read_sdc {args} {
    set file [lindex $args end]
    if {[regexp {^constraints/([a-z]+\.sdc)$} $file -> name]} {
      set copy $::build/constraints/$name
      if {![file exists $copy]} {
        error "the level's copy of $file, $copy, is missing"
      }
      lset args end $copy
    }
    uplevel 1 [list ::level_read_sdc {*}$args]
  }
}
