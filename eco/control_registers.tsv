# patch_cell	register in the patched RTL (module path and name, as synthesis flattens it)
bypass_q	u_regs.bypass_q
tone_bypass_q	u_front.tone_bypass_q
tail_bypass_q	u_front.tail_bypass_q
zout_bypass_q	u_front.zout_bypass_q
