// CONTROL.bypass in the spare kinds
// A flip-flop's CLK, SE and SI and every input pin left out here stay as the spare has them, so an AO21 or AO22 with its
// B pins left out is an AND of its A pins.
module control_patch (
  input  write_strobe,
  input  address_low_n,
  input  address_pair_n,
  input  address_upper_zero,
  input  read_strobe,
  input  write_data_n,
  input  core_reset,
  input  rdata_hold,
  input  rdata_keep,
  input  tone_load,
  input  tone_hold,
  input  tail_load,
  input  tail_hold,
  input  zout_load,
  input  zout_hold,
  input  limit_over_next,
  output rdata_hold_patched,
  output rdata_keep_patched,
  output limit_over_next_patched
);

  wire address_low_match, address_match, write_control, write_control_n, write_data, bypass_kept, bypass_next;
  wire bypass_n, bypass, read_control, read_control_n;
  wire tone_bypass_next, tone_bypass_n, tone_bypass;
  wire tail_bypass_next, tail_bypass_n, tail_bypass;
  wire zout_bypass_next, zout_bypass_n, zout_bypass;

  // decode of 0x0034 from the decode nets of the other registers
  NOR2x1_ASAP7_75t_L control_address_low (.A(address_low_n), .B(address_pair_n), .Y(address_low_match));
  AO21x1_ASAP7_75t_L control_address (.A1(address_low_match), .A2(address_upper_zero), .Y(address_match));
  AO22x1_ASAP7_75t_L control_write (.A1(write_strobe), .A2(address_match), .Y(write_control));
  INVx1_ASAP7_75t_L control_write_n (.A(write_control), .Y(write_control_n));
  INVx1_ASAP7_75t_L control_write_data (.A(write_data_n), .Y(write_data));

  // register, cleared by the core reset in its hold path
  NOR2x1_ASAP7_75t_L bypass_clear (.A(bypass_n), .B(core_reset), .Y(bypass_kept));
  AO22x1_ASAP7_75t_L bypass_mux (.A1(write_control), .A2(write_data), .B1(write_control_n), .B2(bypass_kept), .Y(bypass_next));
  SDFHx1_ASAP7_75t_L bypass_q (.D(bypass_next), .QN(bypass_n));
  INVx1_ASAP7_75t_L bypass_out (.A(bypass_n), .Y(bypass));

  // read-back into bit 0 of the read-data hold register
  // The register's next state is an AO32 of the read word under the load and of its own value under the hold. The
  // read word's side is the block's slowest crossing path, so the read-back enters on the hold side: a CONTROL read
  // takes the hold term's select and gives it bypass in place of the register's value.
  AO22x1_ASAP7_75t_L control_read (.A1(read_strobe), .A2(address_match), .Y(read_control));
  INVx1_ASAP7_75t_L control_read_n (.A(read_control), .Y(read_control_n));
  AO22x1_ASAP7_75t_L control_read_data (.A1(read_control), .A2(bypass), .B1(read_control_n), .B2(rdata_hold), .Y(rdata_hold_patched));
  NAND2x1_ASAP7_75t_L control_read_keep (.A(read_strobe), .B(read_control_n), .Y(rdata_keep_patched));

  // copies that travel with the tone
  AO22x1_ASAP7_75t_L tone_bypass_mux (.A1(tone_load), .A2(bypass), .B1(tone_hold), .B2(tone_bypass), .Y(tone_bypass_next));
  SDFHx1_ASAP7_75t_L tone_bypass_q (.D(tone_bypass_next), .QN(tone_bypass_n));
  INVx1_ASAP7_75t_L tone_bypass_out (.A(tone_bypass_n), .Y(tone_bypass));
  AO22x1_ASAP7_75t_L tail_bypass_mux (.A1(tail_load), .A2(tone_bypass), .B1(tail_hold), .B2(tail_bypass), .Y(tail_bypass_next));
  SDFHx1_ASAP7_75t_L tail_bypass_q (.D(tail_bypass_next), .QN(tail_bypass_n));
  INVx1_ASAP7_75t_L tail_bypass_out (.A(tail_bypass_n), .Y(tail_bypass));
  AO22x1_ASAP7_75t_L zout_bypass_mux (.A1(zout_load), .A2(tail_bypass), .B1(zout_hold), .B2(zout_bypass), .Y(zout_bypass_next));
  SDFHx1_ASAP7_75t_L zout_bypass_q (.D(zout_bypass_next), .QN(zout_bypass_n));
  INVx1_ASAP7_75t_L zout_bypass_out (.A(zout_bypass_n), .Y(zout_bypass));

  // no outlier for a bypassed tone
  AO21x1_ASAP7_75t_L limit_over_bypass (.A1(zout_bypass), .A2(zout_bypass), .B(limit_over_next), .Y(limit_over_next_patched));

endmodule
