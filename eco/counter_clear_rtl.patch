--- a/rtl/nie_front_end.sv
+++ b/rtl/nie_front_end.sv
@@ -1,6 +1,7 @@
 module nie_front_end (
   input  logic        clk,
   input  logic        rst,
+  input  logic        counter_clear,
 
   input  logic        smp_valid,
   output logic        smp_ready,
@@ -330,7 +331,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || counter_clear) begin
       noset_count_q <= 16'd0;
       frame_count_q <= 16'd0;
       stray_count_q <= 16'd0;
--- a/rtl/nie_median.sv
+++ b/rtl/nie_median.sv
@@ -1,6 +1,7 @@
 module nie_median (
   input  logic          clk,
   input  logic          rst,
+  input  logic          counter_clear,
 
   input  logic          zout_valid,
   input  logic [3:0]    zout_subband,
@@ -93,7 +94,7 @@
 
   // counters
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || counter_clear) begin
       cnt_outlier <= '0;
       cnt_update <= '0;
     end else if (valid_2_q) begin
--- a/rtl/nie_regs.sv
+++ b/rtl/nie_regs.sv
@@ -17,6 +17,7 @@
   output logic [2:0]   cfg_kcode,
   output logic [3:0]   cfg_p,
   output logic [3:0]   cfg_t,
+  output logic         counter_clear,
 
   input  logic         mem_ready,
   input  logic         set_active,
@@ -135,6 +136,8 @@
     end
   end
 
+  assign counter_clear = execute && held_write_q && held_addr_q == 14'd3 && held_wdata_q[0];
+
   // read data
   always_comb begin
     read_word = 32'd0;
--- a/rtl/nie_top.sv
+++ b/rtl/nie_top.sv
@@ -53,6 +53,7 @@
   logic                  cfg_rst_seen;
   logic                  rst;
   logic                  cfg_rst;
+  logic                  counter_clear;
 
   logic                  mem_ready;
   logic [3:0]            cfg_s;
@@ -135,6 +136,7 @@
   nie_front_end u_front (
     .clk          (core_clk),
     .rst          (rst),
+    .counter_clear (counter_clear),
     .smp_valid    (smp_valid),
     .smp_ready    (smp_ready),
     .smp_i        (smp_i),
@@ -180,6 +182,7 @@
   nie_weight_store #(.BEAMS(BEAMS)) u_wgt (
     .clk         (core_clk),
     .rst         (rst),
+    .counter_clear (counter_clear),
     .scan_en     (scan_en),
     .wgt_valid   (wgt_valid),
     .wgt_ready   (wgt_ready),
@@ -234,6 +237,7 @@
     .cfg_kcode      (cfg_kcode),
     .cfg_p          (cfg_p),
     .cfg_t          (cfg_t),
+    .counter_clear  (counter_clear),
     .mem_ready      (mem_ready),
     .set_active     (set_active),
     .active_set     (active_set),
@@ -271,6 +275,7 @@
   nie_median u_median (
     .clk          (core_clk),
     .rst          (rst),
+    .counter_clear (counter_clear),
     .zout_valid   (zout_valid),
     .zout_subband (zout_subband),
     .zout_p       (zout_p),
--- a/rtl/nie_weight_store.sv
+++ b/rtl/nie_weight_store.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst,
+  input  logic                  counter_clear,
   input  logic                  scan_en,
 
   input  logic                  wgt_valid,
@@ -222,7 +223,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || counter_clear) begin
       short_count_q <= 16'd0;
       long_count_q  <= 16'd0;
     end else begin
