--- a/rtl/nie_front_end.sv
+++ b/rtl/nie_front_end.sv
@@ -17,6 +17,7 @@
   input  logic [2:0]  cfg_kcode,
   input  logic [3:0]  cfg_p,
   input  logic [3:0]  cfg_t,
+  input  logic        cfg_bypass,
 
   input  logic        set_active,
   input  logic        active_set,
@@ -40,6 +41,7 @@
   output logic [2:0]  zout_kcode,
   output logic [3:0]  zout_p,
   output logic [3:0]  zout_t,
+  output logic        zout_bypass,
   input  logic        zout_release,
   output logic        tail_valid,
   output logic [3:0]  tail_subband,
@@ -73,6 +75,7 @@
   logic [2:0]  tone_kcode_q;
   logic [3:0]  tone_p_q;
   logic [3:0]  tone_t_q;
+  logic        tone_bypass_q;
 
   logic        stall_q;
   logic        set_swap_q;
@@ -106,11 +109,13 @@
   logic [2:0]  tail_kcode_q;
   logic [3:0]  tail_p_q;
   logic [3:0]  tail_t_q;
+  logic        tail_bypass_q;
   logic        zout_valid_q;
   logic [3:0]  zout_subband_q;
   logic [2:0]  zout_kcode_q;
   logic [3:0]  zout_p_q;
   logic [3:0]  zout_t_q;
+  logic        zout_bypass_q;
 
   logic        noset_event_q;
   logic [1:0]  frame_event_q;
@@ -200,6 +205,7 @@
       tone_kcode_q   <= cfg_kcode;
       tone_p_q       <= cfg_p;
       tone_t_q       <= cfg_t;
+      tone_bypass_q  <= cfg_bypass;
     end
   end
 
@@ -304,12 +310,14 @@
       tail_kcode_q   <= tone_kcode_q;
       tail_p_q       <= tone_p_q;
       tail_t_q       <= tone_t_q;
+      tail_bypass_q  <= tone_bypass_q;
     end
     if (tail_done) begin
       zout_subband_q <= tail_subband_q;
       zout_kcode_q   <= tail_kcode_q;
       zout_p_q       <= tail_p_q;
       zout_t_q       <= tail_t_q;
+      zout_bypass_q  <= tail_bypass_q;
     end
   end
 
@@ -359,6 +367,7 @@
   assign zout_kcode   = zout_kcode_q;
   assign zout_p       = zout_p_q;
   assign zout_t       = zout_t_q;
+  assign zout_bypass  = zout_bypass_q;
   assign tail_valid   = tail_q || complete;
   assign tail_subband = tail_subband_q;
 
--- a/rtl/nie_median.sv
+++ b/rtl/nie_median.sv
@@ -7,6 +7,7 @@
   input  logic [3:0]    zout_subband,
   input  logic [3:0]    zout_p,
   input  logic [3:0]    zout_t,
+  input  logic          zout_bypass,
   output logic          zout_release,
 
   input  logic [27:0]   energy,
@@ -48,7 +49,7 @@
 
   always_ff @(posedge clk) begin
     limit_q <= limit_wide[27:0];
-    limit_over_q <= |limit_wide[42:28];
+    limit_over_q <= |limit_wide[42:28] | zout_bypass;
     step_q <= {step_raw[27:1], step_raw[0] | ~|step_raw};
     above_q <= energy > current_q;
     below_q <= energy < current_q;
--- a/rtl/nie_regs.sv
+++ b/rtl/nie_regs.sv
@@ -17,6 +17,7 @@
   output logic [2:0]   cfg_kcode,
   output logic [3:0]   cfg_p,
   output logic [3:0]   cfg_t,
+  output logic         cfg_bypass,
   output logic         counter_clear,
 
   input  logic         mem_ready,
@@ -55,6 +56,7 @@
   logic [2:0]   kcode_q;
   logic [3:0]   p_q;
   logic [3:0]   t_q;
+  logic         bypass_q;
 
   logic         execute;
   logic [31:0]  read_word;
@@ -136,6 +138,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bypass_q <= 1'b0;
+    end else if (execute && held_write_q && held_addr_q == 14'd13) begin
+      bypass_q <= held_wdata_q[0];
+    end
+  end
+
   assign counter_clear = execute && held_write_q && held_addr_q == 14'd3 && held_wdata_q[0];
 
   // read data
@@ -153,6 +163,7 @@
       14'd9:  read_word = {16'd0, cnt_long};
       14'd10: read_word = {16'd0, cnt_outlier};
       14'd11: read_word = {16'd0, cnt_update};
+      14'd13: read_word = {31'd0, bypass_q};
       default: begin
         if (held_addr_q[13:4] == 10'd1) begin
           read_word = {4'd0, medians[28*held_addr_q[3:0] +: 28]};
@@ -174,5 +185,6 @@
   assign cfg_kcode = kcode_q;
   assign cfg_p     = p_q;
   assign cfg_t     = t_q;
+  assign cfg_bypass = bypass_q;
 
 endmodule
--- a/rtl/nie_top.sv
+++ b/rtl/nie_top.sv
@@ -60,6 +60,7 @@
   logic [2:0]            cfg_kcode;
   logic [3:0]            cfg_p;
   logic [3:0]            cfg_t;
+  logic                  cfg_bypass;
 
   logic                  set_active;
   logic                  active_set;
@@ -86,6 +87,7 @@
   logic [2:0]            zout_kcode;
   logic [3:0]            zout_p;
   logic [3:0]            zout_t;
+  logic                  zout_bypass;
   logic                  zout_release;
   logic                  tail_valid;
   logic [3:0]            tail_subband;
@@ -150,6 +152,7 @@
     .cfg_kcode    (cfg_kcode),
     .cfg_p        (cfg_p),
     .cfg_t        (cfg_t),
+    .cfg_bypass   (cfg_bypass),
     .set_active   (set_active),
     .active_set   (active_set),
     .idle_set     (idle_set),
@@ -170,6 +173,7 @@
     .zout_kcode   (zout_kcode),
     .zout_p       (zout_p),
     .zout_t       (zout_t),
+    .zout_bypass  (zout_bypass),
     .zout_release (zout_release),
     .tail_valid   (tail_valid),
     .tail_subband (tail_subband),
@@ -237,6 +241,7 @@
     .cfg_kcode      (cfg_kcode),
     .cfg_p          (cfg_p),
     .cfg_t          (cfg_t),
+    .cfg_bypass     (cfg_bypass),
     .counter_clear  (counter_clear),
     .mem_ready      (mem_ready),
     .set_active     (set_active),
@@ -280,6 +285,7 @@
     .zout_subband (zout_subband),
     .zout_p       (zout_p),
     .zout_t       (zout_t),
+    .zout_bypass  (zout_bypass),
     .zout_release (zout_release),
     .energy       (energy),
     .energy_valid (energy_valid),
