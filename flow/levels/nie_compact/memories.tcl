# Level nie_compact: memory placement
# Sourced by the floorplan stage, which defines instances_of and pin_access_strips.

# covariance memories
# Lane 0 holds the first nine by name, lane 1 the rest, lane 1 the mirror image of lane 0 about the centre line. Each
# lane stands in four columns from its edge strip inward: two columns of three memories whose pin edges face a shared
# channel (pair A), then a column of two and a column of one facing a second channel (pair B). The columns of pair B are
# low enough for the lane's weight memory to stand above them.
set covariance [instances_of fakeregfile_128x64]
set master [[lindex $covariance 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set column_x [list $edge_strip [expr {$edge_strip + $width + $pair_channel}] [expr {$edge_strip + 2 * $width + $pair_channel}] \
  [expr {$edge_strip + 3 * $width + 2 * $pair_channel}]]
set slots {{0 0} {0 1} {0 2} {1 0} {1 1} {1 2} {2 0} {2 1} {3 0}}

for {set index 0} {$index < 18} {incr index} {
  set lane [expr {$index / 9}]
  lassign [lindex $slots [expr {$index % 9}]] column row
  set x [lindex $column_x $column]
  set y [expr {$core_margin + $row * ($height + $row_gap)}]
  set facing_east [expr {$column % 2 == 0}]
  if {$lane == 1} {
    set x [expr {$die_width - $x - $width}]
    set facing_east [expr {!$facing_east}]
  }
  place_macro -macro_name [[lindex $covariance $index] getName] -location [list $x $y] \
    -orientation [expr {$facing_east ? "MY" : "R0"}]
}

pin_access_strips $covariance

# weight memories
# Each stands at the north edge with its back against the top memory of its lane's second column, over pair B, its
# pins toward the weight channel at the centre.
set weights [instances_of fakeram7_64x256]
set weight_master [[lindex $weights 0] getMaster]
set weight_width [ord::dbu_to_microns [$weight_master getWidth]]
set weight_height [ord::dbu_to_microns [$weight_master getHeight]]
set y [expr {$die_height - $core_margin - $weight_height}]
set x [lindex $column_x 2]
place_macro -macro_name [[lindex $weights 0] getName] -location [list $x $y] -orientation MY
place_macro -macro_name [[lindex $weights 1] getName] -location [list [expr {$die_width - $x - $weight_width}] $y] -orientation R0

# A gap of less than 14 um between two memories, one above the other, has rows too short for taps or a channel too
# narrow for cells, so nothing is placed there.
set all_memories [concat $covariance $weights]
foreach lower $all_memories {
  set low [$lower getBBox]
  foreach upper $all_memories {
    set high [$upper getBBox]
    set x0 [expr {max([$high xMin], [$low xMin])}]
    set x1 [expr {min([$high xMax], [$low xMax])}]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {$x1 > $x0 && $gap > 0 && $gap < [ord::microns_to_dbu 14]} {
      odb::dbBlockage_create $block $x0 [$low yMax] $x1 [$high yMin]
    }
  }
}
