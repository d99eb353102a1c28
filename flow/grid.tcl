source flow/settings.tcl
set_thread_count $threads
read_db $build/floorplan.odb

# rows under the blocked strips
# Each row that crosses a blockage is cut into the pieces beside it, so that every piece gets a tap at its ends.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    lassign [$row getOrigin] x y
    set before [expr {max(0, ([$area xMin] - $x) / $spacing)}]
    set first [expr {min($sites, ([$area xMax] - $x + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$before > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $before $spacing
    }
    if {$first < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $first * $spacing}] $y $orient HORIZONTAL [expr {$sites - $first}] $spacing
    }
  }
}

# taps and end caps
# Rows stop a row further from a memory above or below them than beside it. The core's M5 straps end short of a
# memory's halo, so the outer rail of a row that ends just under the halo gets no via and is cut off from its supply.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $memory_halo -halo_width_y [expr {$memory_halo + $row_height}]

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
# The stacked vias from M5 to M8 cross V6, whose default array breaks the deck's cut spacing. A full column under the
# 1.6 um M8 strap would also leave M6 pads that close every M6 track under the strap, over the memories too, where M6
# is the only horizontal layer, so the column is held to a few cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $strap_via_rows
# M8 to M9 vias at the default pitch break the layout check of the stream
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memory grid
# Narrow M5 straps over each memory reach its M4 supply bars; at this pitch at least two pairs cross even the
# 8.36 um register files.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo [lrepeat 4 $memory_halo]
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_memory_pitch \
  -offset [expr {$m5_memory_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $strap_via_rows

pdngen

write_db $build/grid.odb
write_def $build/grid.def
