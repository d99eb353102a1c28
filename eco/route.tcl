source flow/settings.tcl
set_thread_count $threads
read_db $build/edit.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
set reports $build/reports

# clock wires
# The clock nets keep their routed wires through the change, so that the tree stays as released. Each clock
# net's wire is read as its sequence of shapes before and after, and the stage stops if one of them differs.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set shape $code
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                    $::odb::dbWireDecoder_VWIRE]} {
      lappend shape [[$decoder getLayer] getName]
    } elseif {$code == $::odb::dbWireDecoder_POINT} {
      lappend shape {*}[$decoder getPoint]
    } elseif {$code == $::odb::dbWireDecoder_POINT_EXT} {
      lappend shape {*}[$decoder getPoint_ext]
    } elseif {$code == $::odb::dbWireDecoder_VIA} {
      lappend shape [[$decoder getVia] getName]
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      lappend shape [[$decoder getTechVia] getName]
    } elseif {$code == $::odb::dbWireDecoder_RECT} {
      lappend shape {*}[$decoder getRect]
    }
    lappend shapes $shape
  }
  return $shapes
}
proc clock_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  }
  return $wires
}
set clock_wires [clock_wires]

# clock nets held in place
# The router redraws wires near a change, clock trunks included, whatever their wire type. While the router runs each clock net
# is taken off the router: its wire is detached and kept, its shapes stand as routing obstructions (wider by the extra
# spacing of its non-default rule), the net is marked special so that the router leaves it alone, and its cells are fixed
# and dont_touch so that no clock pin moves. The wires are attached again after it. Shapes within 0.2 um of a
# clock port's own pin on its layer get no obstruction, and shapes within a micron of it are not widened, because the
# pin stands fixed anyway and the rule's spacing is tapered off at the pin.
proc near_pin {pins layer box reach} {
  lassign $box x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin pin_layer px0 py0 px1 py1
    if {$layer ne "" && $pin_layer ne $layer} continue
    if {$x0 <= $px1 + $reach && $x1 >= $px0 - $reach && $y0 <= $py1 + $reach && $y1 >= $py0 - $reach} {
      return 1
    }
  }
  return 0
}
proc hold_clocks {} {
  set block [ord::get_db_block]
  set near [ord::microns_to_dbu 0.2]
  set taper [ord::microns_to_dbu 1.0]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend cells [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
      $inst setDoNotTouch 1
    }
    set wire [$net getWire]
    set obstructions {}
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$wire ne "NULL"} {
      set rule [$net getNonDefaultRule]
      set shape [odb::dbShape]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[near_pin $pins $layer $box $near]} continue
        set grow 0
        if {$rule ne "NULL" && ![near_pin $pins {} $box $taper] && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
        lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $grow}] \
          [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint] x y
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA || $code == $::odb::dbWireDecoder_VIA} {
          set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          foreach box [$via getBoxes] {
            set via_box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            if {[near_pin $pins [$box getTechLayer] $via_box $near]} continue
            lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] \
              [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire $obstructions $cells]
  }
  return $held
}
proc release_clocks {held} {
  foreach entry $held {
    lassign $entry net wire obstructions cells
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach cell $cells {
      lassign $cell inst status touch
      $inst setPlacementStatus $status
      $inst setDoNotTouch $touch
    }
  }
}

# detailed route of the nets that the edit left without wires
set held [hold_clocks]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_route_drc.rpt -verbose 1
release_clocks $held
set changed {}
dict for {name shapes} [clock_wires] {
  if {![dict exists $clock_wires $name] || [dict get $clock_wires $name] ne $shapes} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the router changed the wires of [llength $changed] clock nets: [lrange $changed 0 9]"
}
set antennas [check_antennas]
check_placement

write_db $build/route.odb

set summary [open $reports/eco_route.txt w]
puts $summary "router_drc [detailed_route_num_drvs]"
puts $summary "antenna $antennas"
puts $summary "clock nets with unchanged wires [dict size $clock_wires]"
close $summary
