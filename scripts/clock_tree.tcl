source flow/settings.tcl
set_thread_count 4
set tag $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)
set output $::env(CLOCK_OUTPUT)
if {$tag ni {SS TT FF}} {
  error "unknown corner $tag, expected SS, TT or FF"
}
if {![file isfile $spef]} {
  error "no extracted parasitics at $spef"
}

# one corner a session
set corner [string tolower $tag]
set library_corners [list $corner $tag]
read_db $build/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# rising edge at a pin, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc summary {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  list $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# memory clock pins
# The level's make include gives each kind's count and the clock pins in all (two on a register file, one on a
# fakeram).
set expected {}
foreach entry $::env(MEMORY_COUNTS) {
  if {![regexp {^(\w+):(\d+)$} $entry -> kind count]} {
    error "unread memory count: $entry"
  }
  dict set expected $kind $count
}
set expected_pins $::env(MEMORY_CLOCK_PINS)
if {[lsort [dict keys $expected]] ne [lsort $memories]} {
  error "MEMORY_COUNTS names [dict keys $expected], the level's settings $memories"
}
set memory_pins {}
set memory_count 0
set found {}
foreach memory $memories {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $memory"]
  dict set found $memory [llength $cells]
  foreach cell $cells {
    incr memory_count
    foreach name {clk rclk wclk} {
      lappend memory_pins {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
  }
}
set expected_count [tcl::mathop::+ {*}[dict values $expected]]
set short [dict filter $expected script {kind count} { expr {[dict get $found $kind] != $count} }]
if {[dict size $short] || [llength $memory_pins] != $expected_pins} {
  error "found $memory_count memories ([join [lmap {kind count} $found { string cat "$count $kind" }] {, }]) with\
    [llength $memory_pins] clock pins, expected $expected_count with $expected_pins"
}

# register clock pins
# flip-flops alone, without the memories that all_registers also lists or any clock gate
set sinks {}
foreach clock {core_clk cfg_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $memories || [get_property $cell is_clock_gate]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "$clock reaches no register"
  }
  dict set sinks $clock $pins
}

# every leaf net of the tree must carry extracted parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [lmap line [split $text \n] { string trim $line }]
set nets {}
foreach pin [concat {*}[dict values $sinks] $memory_pins] {
  dict set nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach net [dict keys $nets] {
  foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
    if {[get_full_name $driver] in $unannotated} {
      error "clock net $net has no parasitics from $spef"
    }
  }
}

# figures
set lines [list "$tag: Liberty $tag, $build/final.odb, $spef"]
dict for {clock pins} $sinks {
  lassign [summary [lmap pin $pins { arrival $pin $clock }]] count low mean high
  lappend lines [format "%-6s %-9s %-10s %5d %8.1f %8.1f %8.1f %8.1f %8s" $tag $clock registers $count $low $mean $high \
    [expr {$high - $low}] -]
  if {$clock eq "core_clk"} {
    foreach {group pattern} {pass-in u_pass.west_data_q* pass-out u_pass.east_data_q*} {
      set group_pins [lmap pin $pins {
        if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} { set pin } else continue
      }]
      if {![llength $group_pins]} {
        error "no $group registers ($pattern) on $clock"
      }
      lassign [summary [lmap pin $group_pins { arrival $pin $clock }]] count low group_mean high
      lappend lines [format "%-6s %-9s %-10s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $tag $clock $group $count $low \
        $group_mean $high [expr {$high - $low}] [expr {$mean - $group_mean}]]
    }
    lassign [summary [lmap pin $memory_pins { arrival $pin $clock }]] count low memory_mean high
    lappend lines [format "%-6s %-9s %-10s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $tag $clock memories $count $low \
      $memory_mean $high [expr {$high - $low}] [expr {$mean - $memory_mean}]]
  }
}
set report [open $output w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
