# Level nie: pin plan of releases 1.1 to 2.0
# Sourced by the floorplan stage after the memories, which defines bus, place_span, place_spans and gap_between.
# The pass-through fences that follow read margin, the distance of the west and east pins from the die's corners.

# The north and south pins stand only in the gaps between memories, because a wire from a pin under a memory can
# leave it only on M6 and crowds the tracks over the memories that the pass-through bus needs.
# north: sample port, weight port, then core clock and reset, over the weight channel
set sample [concat smp_valid smp_ready smp_first smp_last smp_slot [bus smp_subband 4] [bus smp_i 12] [bus smp_q 12]]
set weight [concat wgt_valid wgt_ready wgt_last [bus wgt_data 128]]
place_spans [list $sample $weight {core_clk core_rst_n}] north \
  {*}[gap_between [[[lindex $weights 0] getBBox] xMax] [[[lindex $weights 1] getBBox] xMin]]

# south: readout, register port with cfg_clk and cfg_rst_n, then scan, between the lanes' lower rows of memories
set readout [concat rdo_req_valid rdo_req_ready [bus rdo_req_subband 4] rdo_valid rdo_last [bus rdo_index 8] \
  [bus rdo_i 24] [bus rdo_q 24]]
set register [concat cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack [bus cfg_addr 16] [bus cfg_wdata 32] [bus cfg_rdata 32]]
set scan [concat scan_en [bus scan_in 17] [bus scan_out 17]]
set west_edge 0
set east_edge [ord::microns_to_dbu $die_width]
foreach memory $covariance {
  set box [$memory getBBox]
  if {[$box xMax] < $east_edge / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
place_spans [list $readout $register $scan] south {*}[gap_between $west_edge $east_edge]

# west and east: the pass-through bus, straight across in the same bit order
set margin [expr {$die_height * (1 - $pin_span_west_east) / 2}]
place_span [concat pt_in_valid [bus pt_in_data 512]] west $margin [expr {$die_height - $margin}] {M4 M6}
place_span [concat pt_out_valid [bus pt_out_data 512]] east $margin [expr {$die_height - $margin}] {M4 M6}
