source flow/settings.tcl
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
source flow/libraries.tcl
read_verilog $build/synth.v
link_design nie_top

# The core keeps one row clear at the south and north edges, so the supply rails on the outer row edges stay inside the
# outline.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site $site
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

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

# pin access
# The register files' M4 pins lie 24 nm from the ends of their own M4 supply bars. A via that the router drops from M5
# onto a pin, or just inside the edge, leaves an M4 pad that reaches a bar, and no later pass can move it. M5 is
# therefore closed over a strip along each pin edge, so the pins are entered along M4 from outside.
set m5 [[ord::get_db_tech] findLayer M5]
set inside [ord::microns_to_dbu $pin_strip_inside]
set outside [ord::microns_to_dbu $pin_strip_outside]
foreach memory $covariance {
  set box [$memory getBBox]
  if {[$memory getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]
  }
}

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

# pins
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc place_span {ports edge from to layers} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + $index * $step}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
  }
}

# The north and south pins stand only in the gaps between memories, because a wire from a pin under a memory can
# leave it only on M6 and crowds the tracks over the memories that the pass-through bus needs.
# spans in pin order over a gap, each as wide as its share of the pins, one pitch apart
proc place_spans {groups edge from to} {
  set count [tcl::mathop::+ {*}[lmap ports $groups { llength $ports }]]
  set pitch [expr {($to - $from) / ($count + [llength $groups] - 1)}]
  foreach ports $groups {
    set end [expr {$from + ([llength $ports] - 1) * $pitch}]
    place_span $ports $edge $from $end {M5 M7}
    set from [expr {$end + 2 * $pitch}]
  }
}
proc gap_between {west east} {
  global memory_halo
  list [expr {[ord::dbu_to_microns $west] + $memory_halo}] [expr {[ord::dbu_to_microns $east] - $memory_halo}]
}

# north: sample port, weight port, then core clock and reset, over the weight channel
set sample [concat smp_valid smp_ready smp_first smp_last smp_slot [bus smp_subband 4] [bus smp_i 12] [bus smp_q 12]]
set weight [concat wgt_valid wgt_ready wgt_last [bus wgt_data 128]]
place_spans [list $sample $weight {core_clk core_rst_n}] north \
  {*}[gap_between [[[lindex $weights 0] getBBox] xMax] [[[lindex $weights 1] getBBox] xMin]]

# south: readout, register port with cfg_clk and cfg_rst_n, then scan, between the lanes' lower rows of memories
set readout [concat rdo_req_valid rdo_req_ready [bus rdo_req_subband 4] rdo_valid rdo_last [bus rdo_index 8] \
  [bus rdo_i 24] [bus rdo_q 24]]
set register [concat cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack [bus cfg_addr 16] [bus cfg_wdata 32] [bus cfg_rdata 32]]
set scan [concat scan_en [bus scan_in 17] [bus scan_out 17]]
set west_edge 0
set east_edge [ord::microns_to_dbu $die_width]
foreach memory $covariance {
  set box [$memory getBBox]
  if {[$box xMax] < $east_edge / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
place_spans [list $readout $register $scan] south {*}[gap_between $west_edge $east_edge]

# west and east: the pass-through bus, straight across in the same bit order
set margin [expr {$die_height * (1 - $pin_span_west_east) / 2}]
place_span [concat pt_in_valid [bus pt_in_data 512]] west $margin [expr {$die_height - $margin}] {M4 M6}
place_span [concat pt_out_valid [bus pt_out_data 512]] east $margin [expr {$die_height - $margin}] {M4 M6}

# pass-through register columns
# Each stage is fenced into a narrow column at its own edge, so the bus crosses the die once, between the two stages.
proc sequential {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
proc drivers {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }
}
proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }
}
# the register behind each port, looking through one buffer or inverter
proc port_registers {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set term [$block findBTerm $name]
    set net [$term getNet]
    set near [expr {[$term getIoType] eq "INPUT" ? [loads $net] : [drivers $net]}]
    foreach inst $near {
      if {[sequential $inst]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set next [$iterm getNet]
        if {$next eq "NULL" || [$iterm isInputSignal] != ([$term getIoType] eq "OUTPUT")} continue
        set side [expr {[$term getIoType] eq "INPUT" ? [loads $next] : [drivers $next]}]
        foreach other $side {
          if {[sequential $other]} { lappend found $other }
        }
      }
    }
  }
  lsort -unique $found
}
proc fence {name instances x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts "fence $name: [llength $instances] registers"
}
set first_stage [port_registers [concat pt_in_valid [bus pt_in_data 512]]]
set second_stage [port_registers [concat pt_out_valid [bus pt_out_data 512]]]
fence pass_in $first_stage 0 $margin $pass_column [expr {$die_height - $margin}]
fence pass_out $second_stage [expr {$die_width - $pass_column}] $margin $die_width [expr {$die_height - $margin}]

write_db $build/floorplan.odb
write_def $build/floorplan.def
