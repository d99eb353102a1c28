# Level nie_w128: memory placement
# Sourced by the floorplan stage, which defines instances_of and pin_access_strips.

# covariance memories
# Release 2.0's arrangement at 14 um strips and channels: each lane has a row of five at the south edge and a row of
# four above it, in pairs whose pin edges face a shared channel, lane 1 the mirror image of lane 0 about the centre
# line. Each lane's group is 83.8 um wide, which leaves a centre channel of 19.9 um.
set covariance [instances_of fakeregfile_128x64]
set master [[lindex $covariance 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

for {set index 0} {$index < 18} {incr index} {
  set lane [expr {$index / 9}]
  set slot [expr {$index % 9}]
  set row [expr {$slot < 5 ? 0 : 1}]
  set column [expr {$row == 0 ? $slot : $slot - 5}]
  set x [expr {$edge_strip + $column * $width + ($column + 1) / 2 * $pair_channel}]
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
# Two facing pairs at the north centre, one above the other, their pin edges toward the weight channel between the
# columns. The west column holds the first two quarters by name, the east column the other two, so that the first of
# the list stands west of the channel and the second east of it, as the pin plan reads them.
set quarters [instances_of fakeram7_128x64]
set master [[lindex $quarters 0] getMaster]
set weight_width [ord::dbu_to_microns [$master getWidth]]
set weight_height [ord::dbu_to_microns [$master getHeight]]
set top_y [expr {$die_height - $core_margin - $weight_height}]
set low_y [expr {$top_y - $row_gap - $weight_height}]
set west_x [expr {$die_width / 2 - $weight_channel / 2 - $weight_width}]
set east_x [expr {$die_width / 2 + $weight_channel / 2}]
set weights [list [lindex $quarters 0] [lindex $quarters 2] [lindex $quarters 1] [lindex $quarters 3]]
place_macro -macro_name [[lindex $weights 0] getName] -location [list $west_x $top_y] -orientation MY
place_macro -macro_name [[lindex $weights 1] getName] -location [list $east_x $top_y] -orientation R0
place_macro -macro_name [[lindex $weights 2] getName] -location [list $west_x $low_y] -orientation MY
place_macro -macro_name [[lindex $weights 3] getName] -location [list $east_x $low_y] -orientation R0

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
