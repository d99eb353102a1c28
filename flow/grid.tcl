source flow/settings.tcl
set_thread_count $threads
read_db $build/floorplan.odb

# taps
# Rows are cut one halo around every memory, so each remaining row segment is wide enough for a tap at each end.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $memory_halo -halo_width_y $memory_halo

# the blocked strips between stacked memories keep no cells, so their taps go too
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the stacked vias from M5 to M8 cross V6, whose default array breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
# M8 to M9 vias at the default pitch break the layout check of the stream
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memory grid
# Narrow M5 straps over each memory reach its M4 supply bars; at this pitch at least two pairs cross even the
# 8.36 um register files.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo [lrepeat 4 $memory_halo]
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_memory_pitch \
  -offset [expr {$m5_memory_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen

write_db $build/grid.odb
write_def $build/grid.def
