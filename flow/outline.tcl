source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_verilog $build/synth.v
link_design nie_top

# standard-cell area with every flip-flop as its scan twin, and the memories' area
set db [ord::get_db]
set cells 0.0
set macros 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}

# a 1.6:1 core at the level's starting utilization, on whole sites and rows
set area [expr {($cells + $macros) / ($starting_utilization / 100.0)}]
set width [expr {round(sqrt($area * 1.6) / 0.054) * 0.054}]
set height [expr {round($width / 1.6 / 0.27) * 0.27}]
puts [format "cells %d, cell area %.1f um2, memory area %.1f um2" $count $cells $macros]
puts [format "outline %.3f x %.3f um, utilization %.2f%%" $width $height [expr {100 * ($cells + $macros) / ($width * $height)}]]
