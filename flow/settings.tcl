set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set memories {fakeregfile_128x64 fakeram7_64x256}
set threads 8
set build $::env(FLOW_BUILD)

# floorplan
set core_margin 0.27
set row_height 0.27
set memory_halo 1.0
set pin_strip_inside 0.1
set pin_strip_outside 0.05

# power grid
set tap_distance 25
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_memory_pitch 1.44
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 10.8
set strap_via_rows 4

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG* DHL* DLL*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70

# scan
set core_chains 16

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set memory_delay_buffer BUFx4_ASAP7_75t_L
set memory_feed_buffers {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L}
set memory_clock_lead 70

# repair
# routes drawn again after a repair differ a little, so setup is repaired with some slack in hand
set setup_margin 10
set hold_margin 5

# routing
set route_layer_adjustments {}

# routed repair
set eco_rounds 2
set eco_setup_margin 5
set eco_hold_margin 3

# finishing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}

# spare cells
# The kit has no 2:1 mux, so the spare mux is an AO22 with an inverter for its select. Buffers and OA21 come no smaller
# than x2 outside the dont_use list.
set spare_fraction 0.01
set spare_cells {inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L oa21 OA21x2_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L
  mux_select INVx1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 4.0

# level
# The level's outline, channels and strips stand in its own settings, which its memory placement and pin plan read.
# They come last, so a level may also set any of the settings above. The level is named by FLOW_LEVEL, or else by the
# build folder, build/LEVEL.
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : [file tail $build]}]
source flow/levels/$level/settings.tcl
