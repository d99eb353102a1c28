#!/usr/bin/env tclsh
if {[llength $argv] != 3} {
  puts stderr "usage: MEMORY_COUNTS='KIND:COUNT ...' check_floorplan.tcl PLACED.def SETTINGS.tcl SYNTH.v"
  exit 2
}
lassign $argv def_file settings_file netlist_file
set ::env(FLOW_BUILD) [file dirname $def_file]
source $settings_file

set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# cell sizes
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] [lmap memory $memories { string cat $platform/lef/$memory.lef }]] {
  set macro ""
  foreach line [split [read_text $lef] "\n"] {
    regexp {^MACRO\s+(\S+)} $line -> macro
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size($macro) [list $width $height]
    }
  }
}
proc area {master} {
  lassign $::size($master) width height
  expr {$width * $height}
}

# placed design, read a record at a time
set records {}
set rows {}
set row_spans {}
set channel [open $def_file]
set current ""
set record ""
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$current eq ""} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> - - die_x die_y]} continue
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) } $line -> row_x row_y across up step]} {
      lappend rows [expr {$across * $up * $step}]
      lappend row_spans [list $row_x $row_y [expr {$row_x + $across * $step}]]
      continue
    }
    if {[regexp {^(COMPONENTS|PINS|BLOCKAGES|NETS) \d+ ;} $line -> current]} { dict set records $current {} }
    continue
  }
  if {$line eq "END $current"} {
    set current ""
    continue
  }
  append record " " $line
  if {[string index $line end] eq ";"} {
    dict lappend records $current [string trim $record]
    set record ""
  }
}
close $channel
foreach name {COMPONENTS PINS NETS} {
  if {![dict exists $records $name]} { error "no $name section in $def_file" }
}
set die_width [expr {double($die_x) / $dbu}]
set die_height [expr {double($die_y) / $dbu}]

set instances {}
foreach record [dict get $records COMPONENTS] {
  if {![regexp {^- (\S+) (\S+)} $record -> name master]} { error "unread component: $record" }
  set name [string map {\\ {}} $name]
  set placed [regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $record -> x y orient]
  if {!$placed} { lassign {0 0 none} x y orient }
  dict set instances $name [list $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $placed]
}

set pins {}
foreach record [dict get $records PINS] {
  if {[regexp {\+ USE (POWER|GROUND)} $record]} continue
  if {![regexp {^- (\S+)} $record -> name]
      || ![regexp {\+ LAYER (\S+)} $record -> layer]
      || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $record -> x y]} {
    error "unread pin: $record"
  }
  dict set pins $name [list $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set blockages {}
foreach record [expr {[dict exists $records BLOCKAGES] ? [dict get $records BLOCKAGES] : {}}] {
  if {[regexp {PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record -> x0 y0 x1 y1]} {
    lappend blockages [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]
  }
}

set net_of {}
set members {}
foreach record [dict get $records NETS] {
  if {![regexp {^- (\S+)} $record -> net]} { error "unread net: $record" }
  # a routed DEF gives the wires after the connections, behind the first "+"
  regexp {^[^+]*} $record connections
  foreach {- owner pin} [regexp -all -inline {\( (\S+) (\S+) \)} $connections] {
    set owner [string map {\\ {}} $owner]
    dict lappend members $net [list $owner $pin]
    dict set net_of $owner $pin $net
  }
}

# starting utilization
# Synthesized cells with every flip-flop as its scan twin, with the memories, over the outline.
set start_area 0.0
set netlist [read_text $netlist_file]
foreach {- master} [regexp -all -line -inline {^\s*(\S+_ASAP7_75t_\S+|fake\S+)\s+\S+\s*\($} $netlist] {
  regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} master
  set start_area [expr {$start_area + [area $master]}]
}
set utilization [expr {100 * $start_area / ($die_width * $die_height)}]
lassign $starting_utilization_range low high
check {$utilization >= $low && $utilization <= $high} \
  [format "starting utilization %.2f%% (%s%% to %s%% on level %s)" $utilization $low $high $level]
check {abs($die_width / $die_height - 1.6) <= 0.02} [format "outline %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# memories
proc box {name} {
  lassign [dict get $::instances $name] master x y orient
  lassign $::size($master) width height
  if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
  list $x $y [expr {$x + $width}] [expr {$y + $height}]
}
# the side of a memory's pins, which lie on the west edge of the unturned view
proc pin_side {name} {
  lassign [dict get $::instances $name] master x y orient
  if {$orient ni {N FS S FN}} { return turned }
  dict get {N west FS west S east FN east} $orient
}
# The level's make include names each kind with its count, the covariance memories first and the weight memories
# second, and the kinds must be those of the level's settings.
if {![info exists ::env(MEMORY_COUNTS)]} {
  error "MEMORY_COUNTS is not set: the level's memory kinds and counts come from its make include"
}
set expected {}
foreach entry $::env(MEMORY_COUNTS) {
  if {![regexp {^(\w+):(\d+)$} $entry -> kind count]} { error "unread memory count: $entry" }
  dict set expected $kind $count
}
if {[dict size $expected] != 2 || [lsort [dict keys $expected]] ne [lsort $memories]} {
  error "MEMORY_COUNTS ($::env(MEMORY_COUNTS)) does not name the level's two memories ($memories)"
}
lassign [dict keys $expected] covariance_kind weight_kind
proc instances_of {kind} {
  lsort -dictionary [dict keys [dict filter $::instances script {name value} { expr {[lindex $value 0] eq $kind} }]]
}
set covariance [instances_of $covariance_kind]
set weights [instances_of $weight_kind]
set memory_names [concat $covariance $weights]
set counted "memories: [llength $covariance] $covariance_kind, [llength $weights] $weight_kind"
set wanted "memories: [dict get $expected $covariance_kind] $covariance_kind, [dict get $expected $weight_kind] $weight_kind"
check {$counted eq $wanted} [expr {$counted eq $wanted ? $counted : "$counted (expected [string range $wanted 10 end])"}]
set unplaced [lmap name $memory_names { if {[lindex [dict get $instances $name] 4]} continue else { set name } }]
check {![llength $unplaced]} "memories placed ([llength $unplaced] not)"
set turned [lmap name $memory_names { if {[lindex [dict get $instances $name] 3] in {N FS S FN}} continue else { set name } }]
check {![llength $turned]} "memories upright or mirrored ([join $turned {, }])"

# lane 0 is the first nine by name
set misplaced {}
set index 0
foreach name $covariance {
  lassign [box $name] x0 y0 x1 y1
  set west [expr {($x0 + $x1) / 2 < $die_width / 2}]
  set south [expr {($y0 + $y1) / 2 <= $die_height / 2}]
  if {$west != ($index < 9) || ($covariance_south_half && !$south)} { lappend misplaced $name }
  incr index
}
check {![llength $misplaced]} [format "lane 0 covariance west, lane 1 east%s (%s)" \
  [expr {$covariance_south_half ? ", all in the south half" : ""}] [join $misplaced {, }]]

# A distance is rounded to the database unit, so that a channel of exactly 14 um is not read as 13.999999 um.
proc span {low high} {
  expr {round(($high - $low) * $::dbu) / double($::dbu)}
}

# the pin edge of every covariance memory faces another's across a channel
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ay1, $by1) - max($ay0, $by0) > 0.5}
}
set unpaired {}
foreach name $covariance {
  set side [pin_side $name]
  if {$side eq "turned"} {
    lappend unpaired $name
    continue
  }
  set mine [box $name]
  set nearest ""
  set distance 1e9
  foreach other $memory_names {
    if {$other eq $name || ![overlap $mine [box $other]]} continue
    set gap [expr {$side eq "east" ? [span [lindex $mine 2] [lindex [box $other] 0]]
                                   : [span [lindex [box $other] 2] [lindex $mine 0]]}]
    if {$gap >= 0 && $gap < $distance} {
      set distance $gap
      set nearest $other
    }
  }
  if {$nearest eq "" || [pin_side $nearest] eq $side || $distance < 14} { lappend unpaired $name }
}
check {![llength $unpaired]} "covariance memories in facing pairs across channels of 14 um or more ([join $unpaired {, }])"

# weight memories
# They stand in two columns about the centre line, in pairs whose pin edges face the channel between the columns, the
# pairs one above another below the north edge.
set west_column {}
set east_column {}
foreach name $weights {
  lassign [box $name] x0 y0 x1 y1
  if {($x0 + $x1) / 2 < $die_width / 2} { lappend west_column $name } else { lappend east_column $name }
}
proc top_down {names} {
  lmap entry [lsort -real -decreasing -index 1 [lmap name $names { list $name [lindex [box $name] 1] }]] { lindex $entry 0 }
}
set west_column [top_down $west_column]
set east_column [top_down $east_column]
set pairs [expr {min([llength $west_column], [llength $east_column])}]
set north_centre [expr {$pairs > 0 && [llength $west_column] == [llength $east_column]}]
set facing $north_centre
set channel 1e9
set previous {}
for {set index 0} {$index < $pairs} {incr index} {
  set left [lindex $west_column $index]
  set right [lindex $east_column $index]
  lassign [box $left] ax0 ay0 ax1 ay1
  lassign [box $right] bx0 by0 bx1 by1
  if {$index == 0 && ($die_height - max($ay1, $by1) >= 1)} { set north_centre 0 }
  if {abs(($ax0 + $bx1) / 2 - $die_width / 2) >= 1} { set north_centre 0 }
  set channel [expr {min($channel, [span $ax1 $bx0])}]
  if {[pin_side $left] ne "east" || [pin_side $right] ne "west" || [span $ay0 $by0] != 0} { set facing 0 }
  # each pair stands wholly below the one above it, in the same columns
  if {[llength $previous]} {
    lassign $previous px0 py0 qx0 qy0
    if {[span $ax0 $px0] != 0 || [span $bx0 $qx0] != 0 || $ay1 > $py0 + 0.01 || $by1 > $qy0 + 0.01} { set facing 0 }
  }
  set previous [list $ax0 $ay0 $bx0 $by0]
}
if {!$pairs} { set channel 0 }
check {$north_centre} "weight memories at the north centre"
check {$facing && $channel >= 14} [format "weight memories face a channel of %.1f um%s" $channel \
  [expr {$pairs > 1 ? " in $pairs pairs, one above another" : ""}]]

# keep-outs: a gap under 14 um beside a memory holds no rows of cells unless a blockage covers it
proc covered {x0 y0 x1 y1} {
  foreach blockage $::blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} { return 1 }
  }
  return 0
}
# A gap to the north or south edge is narrow only where its rows are: rows there run along the gap and may reach well
# beyond the memory.
proc short_rows {x0 y0 x1 y1} {
  set short 0
  foreach row $::row_spans {
    lassign [lmap value $row { expr {double($value) / $::dbu} }] rx0 ry rx1
    if {$ry >= $y0 - 0.01 && $ry < $y1 - 0.01 && $rx1 > $x0 + 0.01 && $rx0 < $x1 - 0.01 && $rx1 - $rx0 < 14} { incr short }
  }
  return $short
}
set narrow {}
foreach name $memory_names {
  lassign [box $name] x0 y0 x1 y1
  foreach {gap what} [list [span 0 $x0] west [span $x1 $die_width] east] {
    if {$gap > 0.3 && $gap < 14} { lappend narrow "$name $what edge" }
  }
  foreach {gap what low high} [list [span 0 $y0] south 0 $y0 [span $y1 $die_height] north $y1 $die_height] {
    if {$gap > 0.3 && $gap < 14 && [short_rows $x0 $low $x1 $high]} { lappend narrow "$name $what edge" }
  }
  foreach other $memory_names {
    if {$other eq $name} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {min($y1, $oy1) - max($y0, $oy0) > 0.5 && $ox0 >= $x1 && [span $x1 $ox0] > 0.3 && [span $x1 $ox0] < 14
        && ![covered $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]} {
      lappend narrow "$name $other"
    }
    if {min($x1, $ox1) - max($x0, $ox0) > 0.5 && $oy0 >= $y1 && [span $y1 $oy0] > 0.3 && [span $y1 $oy0] < 14
        && ![covered [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0]} {
      lappend narrow "$name $other"
    }
  }
}
check {![llength $narrow]} "no open channel under 14 um, nor rows under 14 um in a strip to the north or south edge ([join $narrow {, }])"

set intruders 0
foreach name [dict keys $instances] {
  lassign [dict get $instances $name] master
  if {$master in $memories || ![info exists size($master)]} continue
  lassign [box $name] x0 y0 x1 y1
  foreach memory $memory_names {
    lassign [box $memory] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $memory_halo + 0.01 && $x0 < $mx1 + $memory_halo - 0.01
        && $y1 > $my0 - $memory_halo + 0.01 && $y0 < $my1 + $memory_halo - 0.01} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell within the $memory_halo um halo of a memory ($intruders)"

# pins
proc interface {name} {
  foreach {pattern group side} {
    smp_* sample north  wgt_* weight north  core_* core north
    rdo_* readout south  cfg_* register south  scan_* scan south
    pt_in_* pass_in west  pt_out_* pass_out east
  } {
    if {[string match $pattern $name]} { return [list $group $side] }
  }
  error "pin $name belongs to no interface"
}
set wrong_side {}
set wrong_layer {}
set along {}
foreach name [dict keys $pins] {
  lassign [dict get $pins $name] layer x y
  lassign [interface $name] group side
  set edge [expr {$y >= $die_height - 1 ? "north" : $y <= 1 ? "south" : $x <= 1 ? "west" : $x >= $die_width - 1 ? "east" : "inside"}]
  if {$edge ne $side} { lappend wrong_side $name }
  if {$layer ni [expr {$side in {north south} ? {M5 M7} : {M4 M6}}]} { lappend wrong_layer $name }
  dict lappend along $side [list [expr {$side in {north south} ? $x : $y}] $name $group]
}
check {![llength $wrong_side]} "[dict size $pins] pins on their edges ([join [lrange $wrong_side 0 9] {, }])"
check {![llength $wrong_layer]} "pins on M5 and M7 north and south, M4 and M6 west and east ([join [lrange $wrong_layer 0 9] {, }])"

set split {}
dict for {side entries} $along {
  set seen {}
  set current ""
  foreach entry [lsort -real -index 0 $entries] {
    set group [lindex $entry 2]
    if {$group ne $current} {
      if {$group in $seen} { lappend split $group }
      lappend seen $group
      set current $group
    }
  }
}
check {![llength $split]} "each interface in one span of its edge ([join [lsort -unique $split] {, }])"

set disordered {}
set buses {}
foreach name [dict keys $pins] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus $bit }
}
dict for {bus bits} $buses {
  set previous -1e9
  foreach bit [lsort -integer $bits] {
    lassign [dict get $pins "$bus\[$bit\]"] layer x y
    set position [expr {[lindex [interface $bus] 1] in {north south} ? $x : $y}]
    if {$position <= $previous} {
      lappend disordered $bus
      break
    }
    set previous $position
  }
}
check {![llength $disordered]} "[dict size $buses] buses in bit order along their edges ([join $disordered {, }])"

set offsets 0
set low 1e9
set high -1e9
for {set bit 0} {$bit < 512} {incr bit} {
  set west [lindex [dict get $pins "pt_in_data\[$bit\]"] 2]
  set east [lindex [dict get $pins "pt_out_data\[$bit\]"] 2]
  if {abs($west - $east) > 0.5} { incr offsets }
  set low [expr {min($low, $west)}]
  set high [expr {max($high, $west)}]
}
check {$offsets == 0} "pass-through bits leave at the height they enter ($offsets apart)"
check {$high - $low >= 0.8 * $die_height} [format "pass-through pins span %.0f%% of the edge" [expr {100 * ($high - $low) / $die_height}]]

# scan chains
proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}
# the scan inputs reached from a net, through repeaters
proc next_stage {net} {
  set found {}
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $visited} continue
    lappend visited $net
    foreach member [dict get $::members $net] {
      lassign $member owner pin
      if {$owner eq "PIN"} {
        if {[string match scan_out* $pin]} { lappend found $member }
        continue
      }
      set master [lindex [dict get $::instances $owner] 0]
      if {$pin eq "SI"} {
        lappend found $member
      } elseif {[is_repeater $master] && $pin eq "A"} {
        lappend queue [dict get $::net_of $owner Y]
      }
    }
  }
  return $found
}
set lengths {}
set chain_faults {}
set stitched 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  if {![dict exists $net_of PIN "scan_in\[$chain\]"]} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    lappend lengths 0
    continue
  }
  set net [dict get $net_of PIN "scan_in\[$chain\]"]
  set length 0
  while {1} {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      lappend chain_faults "chain $chain breaks after $length registers"
      break
    }
    lassign [lindex $found 0] owner pin
    if {$owner eq "PIN"} {
      if {$pin ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $pin" }
      break
    }
    incr length
    set net [dict get $net_of $owner QN]
  }
  lappend lengths $length
  incr stitched $length
}
set flops [llength [dict keys [dict filter $instances script {name value} { string match SDFH* [lindex $value 0] }]]]
set core_lengths [lrange $lengths 0 end-1]
check {![llength $chain_faults]} "chains from scan_in to scan_out ([join $chain_faults {, }])"
check {$stitched == $flops} "every scan flip-flop in a chain ($stitched of $flops)"
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1 && [lindex $lengths end] > 0} \
  "$core_chains core_clk chains balanced within one flip-flop ([join $core_lengths /]), cfg_clk chain [lindex $lengths end]"

# placed utilization
# Standard-cell area, taps included, over the area of the placement rows, with and without the spare cells. The rows
# are one site high, so a row's area is its site count times the step times the row height.
set row_height [lindex $size(TAPCELL_ASAP7_75t_R) 1]
set rows_area [expr {[tcl::mathop::+ {*}$rows] / double($dbu) * $row_height}]
set cell_area 0.0
set spare_area 0.0
set spares 0
set stray_spares {}
set design_cells 0
dict for {name value} $instances {
  set master [lindex $value 0]
  if {![string match *_ASAP7_75t_* $master]} continue
  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + [area $master]}]
    incr spares
    if {![lindex $value 4] || ![regexp {^spare_[0-9]+_[a-z0-9_]+$} $name]} { lappend stray_spares $name }
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    if {![string match TAPCELL* $master]} { incr design_cells }
  }
}
check {$spares > 0 && abs(100.0 * $spares / $design_cells - 1) <= 0.5} \
  [format "%d spare cells, %.2f%% of %d design cells (1%% within half a point)" $spares [expr {100.0 * $spares / $design_cells}] $design_cells]
check {![llength $stray_spares]} "spare cells placed and named by cluster ([join [lrange $stray_spares 0 9] {, }])"
puts [format "note  placed utilization %.2f%% without the spare cells, %.2f%% with them" \
  [expr {100 * $cell_area / $rows_area}] [expr {100 * ($cell_area + $spare_area) / $rows_area}]]

# routing layers and thresholds
check {$signal_layers eq "M2-M7"} "signals route on $signal_layers"
set cells 0
set slvt 0
dict for {name value} $instances {
  set master [lindex $value 0]
  if {![string match *_ASAP7_75t_* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
check {$share <= 32} [format "SLVT %.1f%% of %d cells (32%% at most)" $share $cells]

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
