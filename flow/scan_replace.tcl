source flow/settings.tcl
set_thread_count $threads
read_db $build/grid.odb

# scan flip-flops
# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold, with the same clock, data and output and its group kept;
# the shift enable joins scan_en now, and the scan inputs are wired by the stitching after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr count
}
puts "scan flip-flops: $count"
global_connect

write_db $build/scan_replace.odb
write_def $build/scan_replace.def
