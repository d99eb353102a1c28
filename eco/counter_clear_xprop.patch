--- a/tests/xprop/nie_xprop_tb.sv
+++ b/tests/xprop/nie_xprop_tb.sv
@@ -18,6 +18,10 @@
   logic [7:0] rdo_index;
   logic [23:0] rdo_i;
   logic [23:0] rdo_q;
+  logic cfg_req = 1'b0;
+  logic cfg_write = 1'b0;
+  logic [15:0] cfg_addr = 16'd0;
+  logic [31:0] cfg_wdata = 32'd0;
   logic cfg_ack;
   logic [31:0] cfg_rdata;
   logic pt_out_valid;
@@ -49,10 +53,10 @@
     .rdo_index(rdo_index),
     .rdo_i(rdo_i),
     .rdo_q(rdo_q),
-    .cfg_req(1'b0),
-    .cfg_write(1'b0),
-    .cfg_addr(16'd0),
-    .cfg_wdata(32'd0),
+    .cfg_req(cfg_req),
+    .cfg_write(cfg_write),
+    .cfg_addr(cfg_addr),
+    .cfg_wdata(cfg_wdata),
     .cfg_ack(cfg_ack),
     .cfg_rdata(cfg_rdata),
     .pt_in_valid(1'b0),
@@ -79,6 +83,31 @@
     end
   endtask
 
+  // one register access, with the controls checked in every core cycle until the port is idle again
+  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read);
+    @(negedge cfg_clk);
+    cfg_write = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    cfg_req = 1'b1;
+    while (cfg_ack !== 1'b1) begin
+      @(negedge core_clk);
+      check_controls("in an access");
+      if (checked > 2000) break;
+    end
+    read = cfg_rdata;
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    while (cfg_ack !== 1'b0) begin
+      @(negedge core_clk);
+      check_controls("in an access");
+      if (checked > 2000) break;
+    end
+  endtask
+
+  logic [31:0] read;
+  int wrong_reads = 0;
+
   initial begin
     repeat (8) @(posedge cfg_clk);
     @(negedge core_clk);
@@ -89,8 +118,17 @@
       @(negedge core_clk);
       check_controls("after reset");
     end
+
+    // counter clear, then a counter read back
+    access(1'b1, 16'h000C, 32'h0000_0001, read);
+    access(1'b0, 16'h0010, 32'h0000_0000, read);
+    if (read !== 32'd0) begin
+      wrong_reads++;
+      $display("XPROP read of NOSET_TONES after a counter clear returned %h", read);
+    end
     if (checked < 400) $display("XPROP FAIL: only %0d cycles checked", checked);
-    if (unknown == 0 && checked >= 400) $display("XPROP PASS: %0d cycles, no unknown control output", checked);
+    if (wrong_reads > 0) $display("XPROP FAIL: %0d register reads were wrong", wrong_reads);
+    if (unknown == 0 && wrong_reads == 0 && checked >= 400) $display("XPROP PASS: %0d cycles, no unknown control output", checked);
     else $display("XPROP FAIL: %0d of %0d cycles had an unknown control output", unknown, checked);
     $finish;
   end
