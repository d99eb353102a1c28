# Level nie: memory placement on the outline of releases 1.1 to 2.0
# Sourced by the floorplan stage, which defines instances_of and pin_access_strips.

# covariance memories
# Lane 0 holds the first nine by name, lane 1 the rest. Each lane has a row of five at the south edge and a row of four
# above it, in pairs whose pin edges face a shared channel, lane 1 the mirror image of lane 0 about the centre line.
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

# the strip between a memory and the one above it is too narrow for tapped rows, so nothing is placed there
foreach lane {0 9} {
  foreach column {0 1 2 3} {
    set lower [[lindex $covariance [expr {$lane + $column}]] getBBox]
    set upper [[lindex $covariance [expr {$lane + 5 + $column}]] getBBox]
    odb::dbBlockage_create $block [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]
  }
}

# weight memories
# Both stand at the north edge on either side of the centre line, pins toward the channel between them.
set weights [instances_of fakeram7_64x256]
set master [[lindex $weights 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set y [expr {$die_height - $core_margin - $height}]
place_macro -macro_name [[lindex $weights 0] getName] -location [list [expr {$die_width / 2 - $weight_channel / 2 - $width}] $y] \
  -orientation MY
place_macro -macro_name [[lindex $weights 1] getName] -location [list [expr {$die_width / 2 + $weight_channel / 2}] $y] \
  -orientation R0

# where the weight memories stand less than a channel above a covariance memory, the gap is kept empty too
foreach weight $weights {
  set top [$weight getBBox]
  foreach memory $covariance {
    set bottom [$memory getBBox]
    set x0 [expr {max([$top xMin], [$bottom xMin])}]
    set x1 [expr {min([$top xMax], [$bottom xMax])}]
    set gap [expr {[$top yMin] - [$bottom yMax]}]
    if {$x1 > $x0 && $gap > 0 && $gap < [ord::microns_to_dbu 14]} {
      odb::dbBlockage_create $block $x0 [$bottom yMax] $x1 [$top yMin]
    }
  }
}
