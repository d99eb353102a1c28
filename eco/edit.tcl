source flow/settings.tcl
set_thread_count $threads
read_db $::env(ECO_BASE)/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# patch netlist
set channel [open eco/control_patch.v]
set patch [read $channel]
close $channel
set body [string range $patch [string first ");" $patch] [string first endmodule $patch]]
set cells {}
foreach {- master name connections} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*)\);} $body] {
  set pins {}
  foreach {- pin signal} [regexp -all -inline {\.(\w+)\((\w+)\)} $connections] {
    lappend pins $pin $signal
  }
  lappend cells [list $master $name $pins]
}
if {[llength $cells] == 0} { error "no cells in eco/control_patch.v" }

# ports
# An input port names a net of the routed block, directly or as the net on a pin. An output port takes over a pin: the
# pin's old net is then read through the input port that names the same pin, so every pin port is resolved before any
# pin is moved.
proc find_pin {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "no instance [string range $name 0 [expr {$slash - 1}]]" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $name" }
  return $iterm
}
set nets [dict create]
set taken_pins {}
set channel [open eco/control_ports.tsv]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] port direction database
  set space [string first " " $database]
  set kind [string range $database 0 [expr {$space - 1}]]
  set name [string range $database [expr {$space + 1}] end]
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "port $port: no net $name" }
    dict set nets $port $net
  } elseif {$direction eq "input"} {
    set net [[find_pin $name] getNet]
    if {$net eq "NULL"} { error "port $port: pin $name is unconnected" }
    dict set nets $port $net
  } else {
    lappend taken_pins $port [find_pin $name]
  }
}
close $channel

# spares
# A spare is free while its output is unconnected (a flip-flop: while D is on its cluster's tie). Each patch cell takes
# the nearest free spare of its master to the cells that it connects to, flip-flops first, so that the gates then
# gather round the flip-flops and the cone they serve.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind] || $kind eq "tielo"} continue
  set master [[$inst getMaster] getName]
  if {$kind eq "flop"} {
    set used [expr {[[[$inst findITerm D] getNet] getName] ne "spare_${cluster}_lo"}]
  } else {
    set used [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
  }
  if {!$used} { dict lappend free $master $inst }
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_centre {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
  }
  if {![llength $points]} {
    foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
  }
  return $points
}

# patch-cell anchors: each flip-flop serves the registers whose fields it travels with
set serves {
  bypass_q {u_regs.held_addr_q*}
  tone_bypass_q {u_front.tone_t_q*}
  tail_bypass_q {u_front.tail_t_q*}
  zout_bypass_q {u_front.zout_t_q*}
}
set bound [dict create]
set distances [dict create]
set order [concat [lmap cell $cells { if {[string match SDFH* [lindex $cell 0]]} { set cell } else continue }] \
  [lmap cell $cells { if {![string match SDFH* [lindex $cell 0]]} { set cell } else continue }]]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/eco_spares.tsv w]
puts $report "patch_cell\tspare\tcluster\tkind\tmaster\tnet\tdistance_um"
foreach cell $order {
  lassign $cell master name pins
  set points {}
  if {[dict exists $serves $name]} {
    foreach inst [$block getInsts] {
      if {[string match [dict get $serves $name] [$inst getName]]} { lappend points [centre $inst] }
    }
  } else {
    foreach {pin signal} $pins {
      if {[dict exists $nets $signal]} {
        lappend points {*}[net_centre [dict get $nets $signal]]
      }
      foreach other $order {
        if {[dict exists $bound [lindex $other 1]] && [lsearch -exact [lindex $other 2] $signal] >= 0} {
          lappend points [centre [dict get $bound [lindex $other 1]]]
        }
      }
    }
  }
  if {![llength $points]} { error "patch cell $name has no placed neighbour" }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "no free spare $master for $name" }
  set best ""
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set bound $name $best
  dict set distances $name [expr {double($best_distance) / $dbu}]
}

# connections
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
foreach {port iterm} $taken_pins {
  touch [$iterm getNet]
  $iterm disconnect
  set net [odb::dbNet_create $block eco_$port]
  $iterm connect $net
  dict set nets $port $net
  touch $net
}
# The ties and the spare gates are dont_touch, which stops any reconnection, so both are released for the edit and
# restored after it.
set held {}
foreach cell $order {
  set inst [dict get $bound [lindex $cell 1]]
  set tie [$block findNet spare_[lindex [split [$inst getName] _] 1]_lo]
  lappend held [list $inst [$inst isDoNotTouch]] [list $tie [$tie isDoNotTouch]]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
}
foreach cell $order {
  lassign $cell master name pins
  set inst [dict get $bound $name]
  foreach {pin signal} $pins {
    # a spare flip-flop's QN stays on its scan net, which then carries the signal too
    set iterm [$inst findITerm $pin]
    if {![dict exists $nets $signal] && $pin eq "QN" && [$iterm getNet] ne "NULL"} {
      dict set nets $signal [$iterm getNet]
    }
    if {![dict exists $nets $signal]} {
      dict set nets $signal [odb::dbNet_create $block eco_$signal]
    }
    set net [dict get $nets $signal]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    touch [$iterm getNet]
    $iterm connect $net
    touch $net
  }
}
foreach entry [lreverse $held] {
  lassign $entry object state
  $object setDoNotTouch $state
}
foreach cell $order {
  lassign $cell master name pins
  set inst [dict get $bound $name]
  set output [expr {[string match SDFH* $master] ? "QN" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  puts $report [join [list $name [$inst getName] [lindex [split [$inst getName] _] 1] \
    [join [lrange [split [$inst getName] _] 2 end] _] $master [$net getName] \
    [format %.2f [dict get $distances $name]]] \t]
}
close $report

# wires of every net that gained or lost a pin
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
file delete $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set overflow 0
if {[file exists $reports/eco_congestion.rpt]} {
  set overflow [regexp -all -line {^violation type} [read [open $reports/eco_congestion.rpt]]]
}
if {$overflow > 0} { error "global route left overflow on $overflow gcell edges" }

set channel [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel
write_db $build/edit.odb
set summary [open $reports/eco_edit.txt w]
puts $summary "spares_used [dict size $bound]"
puts $summary "nets_touched [dict size $touched]"
puts $summary "overflow $overflow"
close $summary
