source flow/settings.tcl
set_thread_count $threads
read_db $build/place_global.odb

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc is_scan {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the clock port behind a register, through clock gates and repeaters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach term [$net getBTerms] { return [$term getName] }
    set source [[driver $net] getInst]
    set input [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
}

# true for a register whose data comes from logic of its own domain, which may end a chain; the first stage of a
# synchronizer takes a port or another domain's register straight, through repeaters at most
proc may_end {inst} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} { return 0 }
    set source [[driver $net] getInst]
    if {[is_scan $source]} { return [expr {[clock_root $source] eq [clock_root $inst]}] }
    if {![is_repeater $source]} { return 1 }
    set net [[$source findITerm A] getNet]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin]
}

# order a group of registers up its west half and down its east half, so the chain starts and ends at the south
proc serpentine {registers} {
  set by_x [lsort -integer -index 1 [lmap inst $registers { list $inst {*}[location $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

proc stitch {chain registers} {
  set block [ord::get_db_block]
  set last [expr {[llength $registers] - 1}]
  for {set index $last} {$index >= 0 && ![may_end [lindex $registers $index]]} {incr index -1} {}
  if {$index < 0} { error "chain $chain has no register that may end it" }
  if {$index != $last} {
    set ending [lindex $registers $index]
    set registers [lreplace $registers $index $index]
    lappend registers $ending
  }
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $registers {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }
  return $registers
}

# chains
# The core_clk registers are cut into vertical stripes of equal count, one chain each; cfg_clk has a chain of its own.
set core {}
set config {}
foreach inst [$block getInsts] {
  if {![is_scan $inst]} continue
  switch [clock_root $inst] {
    core_clk { lappend core $inst }
    cfg_clk { lappend config $inst }
    default { error "[$inst getName] has no known clock" }
  }
}
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
set report [open $build/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tinverting"
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {([llength $by_x] * ($chain + 1)) / $core_chains}]
  set registers [stitch $chain [serpentine [lrange $by_x $start [expr {$end - 1}]]]]
  puts $report "$chain\tcore_clk\t[llength $registers]\t[expr {[llength $registers] % 2}]"
  set start $end
}
set registers [stitch $core_chains [serpentine $config]]
puts $report "$core_chains\tcfg_clk\t[llength $registers]\t[expr {[llength $registers] % 2}]"
close $report

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
