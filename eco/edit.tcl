source flow/settings.tcl
set_thread_count $threads
read_db $::env(ECO_BASE)/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

# registers by their RTL name
# Synthesis appends the flip-flop's kind to each register's name (for example "$_DFF_P_"), which is cut off here with
# the escapes of the bit index.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$_" $name]
  if {$cut > 0 && [$inst findITerm QN] ne "NULL"} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "no register $name in the database" }
  return [dict get $registers $name]
}

# Every flip-flop is an SDFH with only an inverting output, so the decode reads QN.
proc register_output_n {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "register $name drives nothing" }
  return $net
}

# free sites
# Every free site holds a filler, so a new cell takes the place of a run of abutting fillers exactly as wide as itself,
# and no other cell moves.
set rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] [list orient [$row getOrient] fillers {}]
}
set filler_lists [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend filler_lists $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y fillers} $filler_lists {
  dict set rows $y fillers [lsort -integer -index 0 $fillers]
}
set row_ys [lsort -integer [dict keys $rows]]
set removed_fillers 0
set added_cells 0

proc free_site {width target_x target_y} {
  global rows row_ys
  set window 2000
  while {$window <= 40000} {
    set best {}
    foreach y $row_ys {
      if {abs($y - $target_y) > $window} { continue }
      set fillers [dict get $rows $y fillers]
      set count [llength $fillers]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fillers $first] x
        if {abs($x - $target_x) > $window} { continue }
        set span 0
        set end $x
        set last $first
        while {$last < $count && $span < $width} {
          lassign [lindex $fillers $last] filler_x filler_width
          if {$filler_x != $end} { break }
          incr span $filler_width
          incr end $filler_width
          incr last
        }
        if {$span != $width} { continue }
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $first $last $x]
        }
      }
    }
    if {$best ne ""} { return [lrange $best 1 end] }
    set window [expr {$window * 2}]
  }
  error "no free site of width $width near ($target_x, $target_y)"
}

proc add_cell {name master_name target_x target_y} {
  global block db rows removed_fillers added_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  lassign [free_site [$master getWidth] $target_x $target_y] y first last x
  set fillers [dict get $rows $y fillers]
  foreach filler [lrange $fillers $first [expr {$last - 1}]] {
    odb::dbInst_destroy [lindex $filler 2]
    incr removed_fillers
  }
  dict set rows $y fillers [lreplace $fillers $first [expr {$last - 1}]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $rows $y orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added_cells
  return $inst
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# nets whose wires must be drawn again
set touched_nets [dict create]

proc connect {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  $iterm connect $net
  dict set touched_nets [$net getName] $net
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# The register block's held registers stand by the south edge among the port's wires, where a decode at their centre
# overflowed global routing on six gcell edges, so the decode is placed just north of the edge strip.
proc gate {name master_name inputs output} {
  global edge_strip block
  set drivers {}
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
  }
  lassign [centre $drivers] x y
  set floor [expr {int(($edge_strip + 1.0) * [$block getDbUnitsPerMicron])}]
  set inst [add_cell $name $master_name $x [expr {max($y, $floor)}]]
  foreach pin {A B C D} net $inputs {
    if {$net ne ""} { connect $inst $pin $net }
  }
  connect $inst Y $output
  return $inst
}

global_route -start_incremental

# counter bits
# Each bit's D pin takes its old next state through an AND2 with the counter's active-low clear. The gates are placed
# first, so that they find the sites nearest their flip-flops.
set counters {
  noset u_front.noset_count_q
  frame u_front.frame_count_q
  stray u_front.stray_count_q
  slot u_front.slot_count_q
  short u_wgt.short_count_q
  long u_wgt.long_count_q
  outlier u_median.cnt_outlier
  update u_median.cnt_update
}
set counter_bits 16
set clear_inverters {}
foreach {counter register_name} $counters {
  set clear_n [new_net counter_clear_n_$counter]
  set flops {}
  for {set bit 0} {$bit < $counter_bits} {incr bit} {
    set flop [register $register_name\[$bit\]]
    lappend flops $flop
    set d_pin [$flop findITerm D]
    set next_state [$d_pin getNet]
    set gated [new_net counter_clear_${counter}_$bit]
    lassign [centre [list $flop]] x y
    set gate [add_cell counter_clear_gate_${counter}_$bit AND2x2_ASAP7_75t_L $x $y]
    $d_pin disconnect
    connect $gate A $next_state
    connect $gate B $clear_n
    connect $gate Y $gated
    connect $flop D $gated
  }
  lappend clear_inverters $counter $clear_n [centre $flops]
}

# decode
# counter_clear = execute & held_write_q & (held_addr_q == 3) & held_wdata_q[0], where execute is the synchronized request
# level without the acknowledge level. The core reset is left out: it clears the counters itself.
set address_n {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend address_n [register_output_n u_regs.held_addr_q\[$bit\]]
}
set request_n [register_output_n u_regs.u_req_sync.sync_q]
set acknowledge_n [register_output_n u_regs.ack_level_q]
set write_n [register_output_n u_regs.held_write_q]
set data_n [register_output_n u_regs.held_wdata_q\[0\]]

set upper_0 [new_net counter_clear_address_upper_0]
set upper_1 [new_net counter_clear_address_upper_1]
set upper_2 [new_net counter_clear_address_upper_2]
set lower [new_net counter_clear_address_lower]
set address [new_net counter_clear_address]
set access [new_net counter_clear_access]
set clear [new_net counter_clear]
gate counter_clear_decode_0 AND4x1_ASAP7_75t_L [lrange $address_n 2 5] $upper_0
gate counter_clear_decode_1 AND4x1_ASAP7_75t_L [lrange $address_n 6 9] $upper_1
gate counter_clear_decode_2 AND4x1_ASAP7_75t_L [lrange $address_n 10 13] $upper_2
gate counter_clear_decode_3 NOR2x1_ASAP7_75t_L [lrange $address_n 0 1] $lower
gate counter_clear_decode_4 NOR3x1_ASAP7_75t_L [list $request_n $write_n $data_n] $access
gate counter_clear_decode_5 AND3x1_ASAP7_75t_L [list $upper_0 $upper_1 $upper_2] $address
gate counter_clear_decode_6 AND4x1_ASAP7_75t_L [list $address $lower $access $acknowledge_n] $clear

# distribution
# One buffer drives the long wire from the register block to the counters, and an inverter beside each counter gives
# its bits the active-low clear.
set trunk [new_net counter_clear_trunk]
gate counter_clear_driver BUFx6f_ASAP7_75t_L [list $clear] $trunk
foreach {counter clear_n position} $clear_inverters {
  lassign $position x y
  set inverter [add_cell counter_clear_inverter_$counter INVx3_ASAP7_75t_L $x $y]
  connect $inverter A $trunk
  connect $inverter Y $clear_n
}

# supplies and wires
# The wires of every net that gained or lost a pin are removed, so that the router draws them again from their guides.
global_connect
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
file delete $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
check_placement -verbose

# overflow
# The congestion report lists each gcell edge that is still short of tracks, and is written only if one is.
set overflow 0
if {[file exists $reports/eco_congestion.rpt]} {
  set overflow [regexp -all -line {^violation type} [read [open $reports/eco_congestion.rpt]]]
}
if {$overflow > 0} {
  error "global route left overflow on $overflow gcell edges, see $reports/eco_congestion.rpt"
}

write_db $build/edit.odb

set summary [open $reports/eco_edit.txt w]
puts $summary "cells_added $added_cells"
puts $summary "fillers_removed $removed_fillers"
puts $summary "nets_touched [dict size $touched_nets]"
puts $summary "overflow $overflow"
close $summary
