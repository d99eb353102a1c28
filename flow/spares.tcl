source flow/settings.tcl
set_thread_count $threads
read_db $build/place_repair.odb
source flow/libraries.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# spare masters
set cluster_cells [concat $spare_cells tielo $spare_tie]
foreach {kind master} $cluster_cells {
  if {[$db findMaster $master] eq "NULL" || [get_lib_cells -quiet */$master] eq ""} {
    error "spare $kind: $master is missing from the LEF or the Liberty"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      error "spare $kind: $master is on the dont_use list"
    }
  }
}

# cluster count
set design_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match spare_* [$inst getName]]} {
    incr design_cells
  }
}
set cluster_size [expr {[llength $cluster_cells] / 2}]
set wanted [expr {max(1, int(round($spare_fraction * $design_cells / $cluster_size)))}]

# standard-cell area
# The edge strip is kept clear on all four edges, because the north and south pins and their port registers stand there
# as well as the pass-through columns.
set die [$block getDieArea]
set core [$block getCoreArea]
set strip [ord::microns_to_dbu $edge_strip]
set x0 [expr {max([$core xMin], [$die xMin] + $strip)}]
set y0 [expr {max([$core yMin], [$die yMin] + $strip)}]
set x1 [expr {min([$core xMax], [$die xMax] - $strip)}]
set y1 [expr {min([$core yMax], [$die yMax] - $strip)}]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_base [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]

# keepouts: memories with their halo, placement blockages, fences
set halo [ord::microns_to_dbu $memory_halo]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# taken spans of each row, from every instance and keepout
set taken {}
set boxes $keepouts
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $boxes {
  lassign $box bx0 by0 bx1 by1
  for {set y [expr {$row_base + max(0, ($by0 - $row_base) / $row_height) * $row_height}]} {$y < $by1} {incr y $row_height} {
    if {$y + $row_height > $by0} {
      dict lappend taken $y [list $bx0 $bx1]
    }
  }
}

# free sites
# Free spans are trimmed to whole sites of their row, so a cell put at either end of a span stays on the site grid.
set free {}
set pieces {}
foreach row $rows {
  lassign [$row getOrigin] origin y
  if {$y < $y0 || $y + $row_height > $y1} continue
  set start [expr {max($origin, $x0)}]
  set end [expr {min($origin + [$row getSiteCount] * $site_width, $x1)}]
  if {$end <= $start} continue
  dict lappend pieces $y [list $start $end]
  set spans {}
  set cuts [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach cut [concat $cuts [list [list $end $end]]] {
    lassign $cut cut0 cut1
    if {$cut1 <= $start} continue
    set span0 [expr {$origin + ($start - $origin + $site_width - 1) / $site_width * $site_width}]
    set span1 [expr {$origin + (min($cut0, $end) - $origin) / $site_width * $site_width}]
    if {$span1 > $span0} {
      lappend spans [list $span0 $span1 [$row getOrient]]
    }
    set start [expr {max($start, $cut1)}]
    if {$start >= $end} break
  }
  dict lappend free $y {*}$spans
}

proc on_rows {x y} {
  global pieces row_base row_height keepouts
  set row_y [expr {$row_base + ($y - $row_base) / $row_height * $row_height}]
  if {![dict exists $pieces $row_y]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      return 0
    }
  }
  foreach piece [dict get $pieces $row_y] {
    if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
      return 1
    }
  }
  return 0
}

# the free site nearest the point for each cell, widest first, none farther than the reach
proc plan_cluster {free_name x y cells reach} {
  upvar $free_name free
  global row_height site_width
  set trial $free
  set placed {}
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    lassign $cell kind master width
    set best {}
    set best_distance $reach
    dict for {row_y spans} $trial {
      if {abs($row_y + $row_height / 2 - $y) > $reach} continue
      set index 0
      foreach span $spans {
        lassign $span span0 span1 orient
        if {$span1 - $span0 >= $width} {
          set left [expr {$span0 + round(($x - $width / 2.0 - $span0) / $site_width) * $site_width}]
          set left [expr {min(max($left, $span0), $span1 - $width)}]
          set distance [expr {hypot($left + $width / 2 - $x, $row_y + $row_height / 2 - $y)}]
          if {$distance < $best_distance} {
            set best [list $row_y $index $left $orient]
            set best_distance $distance
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best row_y index left orient
    set spans [dict get $trial $row_y]
    lassign [lindex $spans $index] span0 span1
    dict set trial $row_y [lreplace $spans $index $index [list $span0 $left $orient] [list [expr {$left + $width}] $span1 $orient]]
    lappend placed [list $kind $master $left $row_y $orient]
  }
  set free $trial
  return $placed
}

# grid
# Every grid whose pitches in x and y differ by no more than a quarter is tried, fewest points on the rows first, and
# the first on which enough clusters find room is kept. The count therefore comes out at or just above the one wanted.
set cells [lmap {kind master} $cluster_cells { list $kind $master [[$db findMaster $master] getWidth] }]
set reach [ord::microns_to_dbu $spare_reach]
set grids {}
for {set columns 1} {($x1 - $x0) / $columns >= 2 * $reach} {incr columns} {
  for {set lines 1} {($y1 - $y0) / $lines >= 2 * $reach} {incr lines} {
    set pitch_x [expr {double($x1 - $x0) / $columns}]
    set pitch_y [expr {double($y1 - $y0) / $lines}]
    set ratio [expr {max($pitch_x, $pitch_y) / min($pitch_x, $pitch_y)}]
    if {$ratio > 1.25} continue
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {int(round($x0 + ($column + 0.5) * $pitch_x))}]
        set y [expr {int(round($y0 + ($line + 0.5) * $pitch_y))}]
        if {[on_rows $x $y]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] >= $wanted} {
      lappend grids [list [llength $points] $ratio $columns $lines $points]
    }
  }
}
set most 0
foreach grid [lsort -integer -index 0 [lsort -real -index 1 $grids]] {
  lassign $grid count ratio columns lines points
  set trial $free
  set clusters {}
  foreach point $points {
    set placed [plan_cluster trial {*}$point $cells $reach]
    if {$placed ne ""} {
      lappend clusters $placed
    }
  }
  set most [expr {max($most, [llength $clusters])}]
  if {$most >= $wanted} break
}
if {$most < $wanted} {
  error "spare cells: at most $most of $wanted clusters find room on any grid"
}

# spare cells
# The flip-flop is left free of dont_touch because the tree builder must reconnect its clock pin.
set clock_net [[$block findBTerm core_clk] getNet]
set number 0
foreach cluster $clusters {
  set prefix [format spare_%02d $number]
  set low [odb::dbNet_create $block ${prefix}_lo]
  foreach cell $cluster {
    lassign $cell kind master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      set direction [[$iterm getMTerm] getIoType]
      if {$type eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {$type eq "SIGNAL" && ($direction eq "INPUT" || $kind eq "tielo")} {
        $iterm connect $low
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr number
}
# spare flip-flops in the scan chains
# Each spare flip-flop enters a core_clk chain just ahead of the nearest register of a chain that is short of its share,
# so every flip-flop is in a chain and the chains stay balanced. It takes that register's scan input and feeds the
# register's SI, and its SE joins the register's scan_en net. D stays on the tie, so a fix only connects D and a load.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc scan_source {net} {
  set inverters 0
  while {1} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [list port [$term getName] $inverters] }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} { error "scan net [$net getName] has no driver" }
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} { return [list register $source $inverters] }
    if {![regexp {^(BUF|INV|HB)} $master]} { error "scan net [$net getName] is driven by $master" }
    if {[string match INV* $master]} { incr inverters }
    set net [[$source findITerm A] getNet]
  }
}
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set registers {}
  set inverters 0
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    lassign [scan_source $net] kind source count
    incr inverters $count
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$chain\]"} { error "chain $chain starts at $source" }
      break
    }
    set registers [linsert $registers 0 $source]
    set net [[$source findITerm SI] getNet]
  }
  list $registers $inverters
}

set lengths {}
set targets {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set registers [lindex [trace_chain $chain] 0]
  lappend lengths [llength $registers]
  foreach inst $registers {
    lappend targets [list $inst $chain {*}[center $inst]]
  }
}
set spare_flops [lsort -dictionary [lmap inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} { $inst getName } else continue
}]]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $spare_flops]}]
set rank 0
foreach chain [lsort -integer -decreasing -indices $lengths] {
  set share [expr {$total / $core_chains + ($rank < $total % $core_chains ? 1 : 0)}]
  dict set room $chain [expr {$share - [lindex $lengths $chain]}]
  if {[dict get $room $chain] < 0} { error "chain $chain is longer than its share of $share" }
  incr rank
}
set taken {}
foreach name $spare_flops {
  set spare [$block findInst $name]
  lassign [center $spare] x y
  set best ""
  set best_distance inf
  foreach target $targets {
    lassign $target inst chain target_x target_y
    if {[dict get $room $chain] <= 0 || [dict exists $taken $inst]} continue
    set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $inst $chain]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "$name finds no chain with room" }
  lassign $best inst chain
  dict set taken $inst 1
  dict incr room $chain -1
  set next_input [$inst findITerm SI]
  set scan_net [$next_input getNet]
  set low [[$spare findITerm SI] getNet]
  $low setDoNotTouch 0
  foreach pin {SI SE} {
    [$spare findITerm $pin] disconnect
  }
  $low setDoNotTouch 1
  [$spare findITerm SI] connect $scan_net
  [$spare findITerm SE] connect [[$inst findITerm SE] getNet]
  set output [odb::dbNet_create $block ${name}_scan]
  [$spare findITerm QN] connect $output
  $next_input disconnect
  $next_input connect $output
}

set report [open $build/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tinverting"
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  lassign [trace_chain $chain] registers inverters
  set clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
  puts $report "$chain\t$clock\t[llength $registers]\t[expr {([llength $registers] + $inverters) % 2}]"
}
close $report

global_connect
check_placement -verbose

write_db $build/spares.odb
write_def $build/spares.def

# report
set micron [$block getDbUnitsPerMicron]
set rows_area 0
foreach row $rows {
  set rows_area [expr {$rows_area + [$row getSiteCount] * $site_width * $row_height}]
}
set cell_area 0
set spare_area 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[regexp {^spare_[0-9]+_(.+)$} [$inst getName] -> kind]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr counts $kind
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
file mkdir $build/reports
set report [open $build/reports/spares.txt w]
puts $report [format "grid: pitch %.2f um in x, %.2f um in y, %d x %d points, %d on the rows, %d clusters" \
  [expr {double($x1 - $x0) / $columns / $micron}] [expr {double($y1 - $y0) / $lines / $micron}] $columns $lines $count [llength $clusters]]
puts $report ""
puts $report [format "%-12s %-22s %6s" kind cell count]
foreach {kind master} $cluster_cells {
  puts $report [format "%-12s %-22s %6d" $kind $master [dict get $counts $kind]]
}
puts $report [format "%-35s %6d" total $total]
puts $report ""
puts $report [format "spare cells: %.2f%% of %d design cells (taps excluded)" [expr {100.0 * $total / $design_cells}] $design_cells]
puts $report [format "spare area: %.2f um2" [expr {double($spare_area) / $micron / $micron}]]
puts $report "utilization is the standard-cell area, taps included, over the area of the placement rows"
puts $report [format "utilization without spares: %.2f%%" [expr {100.0 * $cell_area / $rows_area}]]
puts $report [format "utilization with spares: %.2f%%" [expr {100.0 * ($cell_area + $spare_area) / $rows_area}]]

# reach from the design's cells to the nearest cluster
set centers {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> prefix]} {
    lappend centers [center $inst]
  }
}
set farthest {inner 0 strips 0 pass 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} continue
  lassign [center $inst] x y
  set nearest inf
  foreach point $centers {
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  set region [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 ? "inner" : "strips"}]
  dict set farthest $region [expr {max([dict get $farthest $region], $nearest)}]
  if {[string match u_pass.* [$inst getName]]} {
    dict set farthest pass [expr {max([dict get $farthest pass], $nearest)}]
  }
}
puts $report ""
puts $report "distance from a design cell to the nearest cluster's flip-flop, at most:"
foreach {region label} {inner "inside the edge strips" strips "in the edge strips" pass "pass-through registers"} {
  puts $report [format "  %-24s %6.1f um" $label [expr {[dict get $farthest $region] / $micron}]]
}
close $report
