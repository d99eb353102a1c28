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

# the level's memory placement and pin plan
# The level's files, sourced below, place its memories, found by their masters, with the blockages and strips that go
# with them, and then its pins. The procedures here serve both.

# pin access
# The register files' M4 pins lie 24 nm from the ends of their own M4 supply bars. A via that the router drops from M5
# onto a pin, or just inside the edge, leaves an M4 pad that reaches a bar, and no later pass can move it. M5 is
# therefore closed over a strip along each pin edge, so the pins are entered along M4 from outside.
proc pin_access_strips {memories} {
  global pin_strip_inside pin_strip_outside
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set inside [ord::microns_to_dbu $pin_strip_inside]
  set outside [ord::microns_to_dbu $pin_strip_outside]
  foreach memory $memories {
    set box [$memory getBBox]
    if {[$memory getOrient] eq "MY"} {
      odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]
    }
  }
}

# pin helpers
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

source flow/levels/$level/memories.tcl
source flow/levels/$level/pins.tcl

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
