source flow/settings.tcl
set_thread_count 4

# the session that wrote the corner's model
set corner $::env(MODEL_CORNER)
set library_corners [list $corner [dict get {slow SS fast FF} $corner]]
read_db $build/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.$corner.spef

set ports [get_ports $::env(MODEL_PORTS)]
if {[llength $ports] != [llength $::env(MODEL_PORTS)]} {
  error "only [llength $ports] of the ports [join $::env(MODEL_PORTS)] exist"
}

proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

# An input's requirement is measured from the clock port, as in the model's checks. The port's input delay, its
# reference pin and the clock uncertainty are left out, because the model holds none of them and the top adds its own.
proc input_checks {out slew port} {
  set name [get_full_name $port]
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      set found 0
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_path_delay] || [$end is_output_delay]} continue
        set clock_edge [$end target_clk_edge]
        set capture [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$check eq "setup"} {
          set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
        }
        puts $out [join [list check $slew $name $check $edge [get_name [$clock_edge clock]] $capture [ps $value] \
          [get_full_name [get_property $end endpoint]]] \t]
        incr found
      }
      if {!$found} {
        puts $out [join [list none $slew $name $check $edge] \t]
      }
    }
  }
}

# clock to output, early and late, for each launching clock edge
proc output_arrivals {out slew port kind} {
  set name [get_full_name $port]
  with_output_to_variable text {report_arrival -digits 4 $port}
  set found 0
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock mark rise_min rise_max fall_min fall_max]} {
      if {[string trim $line] ne ""} {
        error "unparsed arrival at $name: $line"
      }
      continue
    }
    set launch [expr {$mark eq "^" ? "rise" : "fall"}]
    set edge_time [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] [expr {$launch eq "rise" ? 0 : 1}]]]
    foreach edge {rise fall} {
      foreach side {min max} {
        set value [expr {[set ${edge}_$side] - $edge_time}]
        puts $out [join [list arrival $slew $name $kind $side $edge $clock $launch [format %.4f $value]] \t]
      }
    }
    incr found
  }
  if {!$found} {
    puts $out [join [list none $slew $name $kind] \t]
  }
}

set inputs [get_ports $ports -filter "direction == input"]
set outputs [get_ports $ports -filter "direction == output"]
set out [open $::env(MODEL_OUTPUT) w]
puts $out [join [list corner $corner] \t]

# at the constraints that wrote the model: ideal transitions at every input
foreach port $outputs {
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts $out [join [list load [get_full_name $port] [format %.4f [sta::capacitance_sta_ui $load]]] \t]
}
foreach port $inputs {
  input_checks $out 0 $port
}
foreach port $outputs {
  output_arrivals $out 0 $port derated
}

# again with 40 ps at every input, clocks included, a point on every transition axis of the model
set_input_transition 40 [all_inputs]
foreach port $inputs {
  input_checks $out 40 $port
}

# The model's delay arcs hold no derate, because the top derates them as it does its own cells, so the outputs are
# compared without the derates. The derated arrivals above are only reported.
unset_timing_derate
foreach port $outputs {
  output_arrivals $out 40 $port plain
}
set_input_transition 0 [all_inputs]
foreach port $outputs {
  output_arrivals $out 0 $port plain
}

puts $out end
close $out
