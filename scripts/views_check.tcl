proc fail {message} {
  puts "readback FAIL: $message"
  exit 1
}

# name in a view's header, which stands in its first lines
proc header_name {path pattern} {
  set channel [open $path]
  for {set number 0} {$number < 100 && [gets $channel line] >= 0} {incr number} {
    if {[regexp $pattern $line -> name]} {
      close $channel
      return $name
    }
  }
  close $channel
  fail "no line matching {$pattern} in the first 100 lines of $path"
}

set check $::env(READBACK_CHECK)

# log scan
# A session passes only when its log holds its own pass line and no warning. A warning or error that is not in the
# logger's [LEVEL ID] form still counts, as unparsed, so that a message of another form cannot slip through.
if {$check eq "log"} {
  set log $::env(READBACK_LOG)
  if {![file exists $log]} {
    fail "no log $log"
  }
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set passed 0
  set problems {}
  foreach line $lines {
    if {[regexp {^readback .*: pass$} $line]} {
      incr passed
    } elseif {[string match "readback *" $line]} {
      continue
    } elseif {[regexp {^\[(WARNING|ERROR|CRITICAL) [A-Z]+-[0-9]+\] } $line]} {
      lappend problems $line
    } elseif {[regexp -nocase {warn|error|fail|not found|unmatched|unresolved|black.?box|unconstrained|unlinked} $line]} {
      lappend problems "unparsed: $line"
    }
  }
  if {$passed != 1} {
    lappend problems "the session did not finish ($passed pass lines)"
  }
  foreach problem [lrange $problems 0 19] {
    puts "readback problem: $problem"
  }
  if {[llength $problems]} {
    fail "[llength $problems] problem lines in [file tail $log]"
  }
  puts "readback log [file tail $log]: [llength $lines] lines, no warning: pass"
  exit 0
}

source flow/settings.tcl
set_thread_count 4
set views $::env(READBACK_VIEWS)
set cell $::env(READBACK_CELL)
set output $::env(READBACK_OUTPUT)
file mkdir $output

# kit and memory views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# block model in a trial top
if {$check eq "model"} {
  set corner $::env(READBACK_CORNER)
  set library_corners [list $corner [dict get {slow SS fast FF} $corner]]
  source flow/libraries.tcl
  read_lef $views/$cell.lef
  read_liberty -corner $corner $views/${cell}_$corner.lib

  # port list of the netlist
  set netlist_pins {}
  set declarations {}
  set channel [open $views/$cell.v]
  set netlist_text [read $channel]
  close $channel
  set inside 0
  foreach line [split $netlist_text \n] {
    if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $cell}]
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction range msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        lappend declarations [concat $direction $range $name]
        if {$range eq ""} {
          dict set netlist_pins $name $direction
          continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          dict set netlist_pins "$name\[$bit\]" $direction
        }
      }
    }
  }
  if {![dict size $netlist_pins]} {
    fail "no port of $cell found in $views/$cell.v"
  }

  set top_names [lsort -unique [lmap declaration $declarations {lindex $declaration end}]]
  set trial $output/readback_top_$corner.v
  set channel [open $trial w]
  puts $channel "module readback_top ([join $top_names {, }]);"
  foreach declaration $declarations {
    puts $channel "  $declaration;"
  }
  puts $channel "  $cell dut ([join [lmap name $top_names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $trial
  link_design readback_top

  # pins of the macro, the model and the netlist
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "no LEF macro $cell"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set model [get_lib_cells -quiet ${cell}_$corner/$cell]
  if {[llength $model] != 1} {
    fail "no cell $cell in library ${cell}_$corner"
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $model] {
    dict set lib_pins [get_name $pin] [dict get {input input output output bidirect inout} [get_property $pin direction]]
  }
  set instance [[ord::get_db_block] findInst dut]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $cell} {
    fail "the trial top's instance is not bound to the LEF macro"
  }
  if {[get_full_name [get_lib_cells -of_objects [get_cells dut]]] ne "${cell}_$corner/$cell"} {
    fail "the trial top's instance is not bound to the model ${cell}_$corner/$cell"
  }

  set mismatches {}
  foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins] [dict keys $netlist_pins]]] {
    set found {}
    foreach {view pins} [list LEF $lef_pins Liberty $lib_pins netlist $netlist_pins] {
      lappend found $view [expr {[dict exists $pins $name] ? [dict get $pins $name] : "missing"}]
    }
    if {[llength [lsort -unique [dict values $found]]] != 1} {
      lappend mismatches "$name ($found)"
    }
  }
  puts "readback model $corner: [dict size $lef_pins] LEF pins, [dict size $lib_pins] Liberty pins,\
    [dict size $netlist_pins] netlist ports, [llength $mismatches] mismatches"
  foreach mismatch [lrange $mismatches 0 9] {
    puts "readback mismatch: $mismatch"
  }
  if {[llength $mismatches]} {
    fail "[llength $mismatches] pins differ between the views"
  }

  # clocks and port delays
  # The register port and the last scan chain run on cfg_clk, every other port on core_clk.
  create_clock -name core_clk -period 625 [get_ports core_clk]
  create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set cfg_ports [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] cfg_rst_n scan_in[16] scan_out[16]}]
  set cfg_names [lmap port $cfg_ports {get_full_name $port}]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk}} continue
    set clock [expr {$name in $cfg_names ? "cfg_clk" : "core_clk"}]
    set delay [expr {$clock eq "cfg_clk" ? 1000 : 100}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay $delay -clock $clock $port
    } else {
      set_output_delay $delay -clock $clock $port
    }
  }
  set_load 5 [all_outputs]

  # arcs of the model
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set samples [find_timing_paths -from [get_ports smp_valid] -path_delay max]
  set readouts [find_timing_paths -to [get_ports rdo_valid] -path_delay max]
  if {![llength $samples] || [get_full_name [get_property [lindex $samples 0] endpoint]] ne "dut/smp_valid"} {
    fail "no setup check at dut/smp_valid"
  }
  # the model's register output is the startpoint of a clock-to-output arc
  if {![llength $readouts] || [get_full_name [get_property [lindex $readouts 0] startpoint]] ne "dut/rdo_valid"
      || [get_name [get_property [lindex $readouts 0] startpoint_clock]] ne "core_clk"} {
    fail "no clock-to-output arc from core_clk to dut/rdo_valid"
  }
  foreach {label path} [list "setup at smp_valid" [lindex $samples 0] "clock to rdo_valid" [lindex $readouts 0]] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "$label has no finite slack ($slack)"
    }
    puts "readback model $corner: $label slack [format %.1f $slack] ps"
  }
  report_checks -from [get_ports smp_valid] -path_delay max -digits 1
  report_checks -to [get_ports rdo_valid] -path_delay max -digits 1

  # every other port
  # A port may lack an arc only where the netlist leaves it unconnected. scan_en is held low by the functional
  # constraints that the model was written from, so it has none either.
  set untimed {}
  set missing_arcs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk}} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $side $port -path_delay min_max]]} continue
    lappend untimed $name
    set quoted [regsub -all {[][$\\.]} $name {\\&}]
    if {$name ne "scan_en" && [regexp "\\(\\s*$quoted\\s*\\)" $netlist_text]} {
      lappend missing_arcs $name
    }
  }
  puts "readback model $corner: [llength $untimed] ports without a timed path: $untimed"
  if {[llength $missing_arcs]} {
    fail "the model has no arc at the connected ports $missing_arcs"
  }
  puts "readback model $corner: pass"
  exit 0
}

# netlist and constraints
if {$check eq "netlist"} {
  set library_corners {slow SS}
  source flow/libraries.tcl
  read_verilog $views/$cell.v
  link_design $cell

  set block [ord::get_db_block]
  set instances [$block getInsts]
  set masters {}
  foreach instance $instances {
    dict incr masters [[$instance getMaster] getName]
  }
  # The linker stops at a cell without a LEF macro. A macro without Liberty would be a black box to timing.
  set unresolved {}
  dict for {master count} $masters {
    if {![llength [get_lib_cells -quiet */$master]]} {
      lappend unresolved "$master ($count)"
    }
  }
  set network_cells [llength [get_cells *]]
  puts "readback netlist: [llength $instances] instances of [dict size $masters] cells, [llength $unresolved] without\
    Liberty, $network_cells in the timing network"
  if {[llength $unresolved]} {
    fail "cells without a timing view: [lrange $unresolved 0 9]"
  }
  if {$network_cells != [llength $instances]} {
    fail "the timing network has [expr {$network_cells - [llength $instances]}] black boxes beyond the layout's instances"
  }

  # parasitics
  # Every driver with a load must be annotated in full. A driver whose net has no load (an unused memory output or
  # carry) has no wire to extract, and is counted apart.
  if {[info exists ::env(READBACK_SPEF)]} {
    set spef $views/${cell}_$::env(READBACK_SPEF).spef
    set design [header_name $spef {^\*DESIGN\s+"([^"]+)"}]
    if {$design ne $cell} {
      fail "$spef names the design $design, not $cell"
    }
    puts "readback spef $::env(READBACK_SPEF): design $design"
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      fail "no annotation summary for $spef"
    }
    set listed 0
    set loaded {}
    set unconnected {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      incr listed
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        fail "unannotated driver $name is not in the netlist"
      }
      # a pin that the netlist leaves open, such as a full adder's unused carry, has the net NULL
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} {
        lappend unconnected $name
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
      }
    }
    if {$listed != $unannotated + $partial} {
      fail "the annotation report lists $listed drivers for $unannotated and $partial"
    }
    puts "readback spef $::env(READBACK_SPEF): [expr {$unannotated + $partial - [llength $loaded]}] drivers without a load\
      ([llength $unconnected] on no net: [lrange $unconnected 0 9]) and [llength $loaded] with loads left unannotated or\
      partly annotated"
    if {[llength $loaded]} {
      fail "$spef leaves drivers with loads unannotated: [lrange $loaded 0 9]"
    }
    puts "readback spef $::env(READBACK_SPEF): pass"
    exit 0
  }

  if {[info exists ::env(READBACK_MODE)]} {
    set mode $::env(READBACK_MODE)
    set sdc $views/${cell}_$mode.sdc
    set design [header_name $sdc {^current_design\s+(\S+)}]
    if {$design ne $cell} {
      fail "$sdc sets the current design $design, not $cell"
    }
    read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {cfg_clk core_clk}} {
      fail "the $mode constraints define the clocks {$clocks}"
    }
    puts "readback sdc $mode: current design $design, clocks $clocks"
    puts "readback sdc $mode: pass"
  } else {
    puts "readback netlist: pass"
  }
  exit 0
}

fail "unknown check $check"
