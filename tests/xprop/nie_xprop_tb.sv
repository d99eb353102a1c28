`timescale 1ns/1ps

module nie_xprop_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.339 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  logic smp_ready;
  logic wgt_ready;
  logic rdo_req_ready;
  logic rdo_valid;
  logic rdo_last;
  logic [7:0] rdo_index;
  logic [23:0] rdo_i;
  logic [23:0] rdo_q;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = 16'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic pt_out_valid;
  logic [511:0] pt_out_data;
  logic [16:0] scan_out;

  nie_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_i(12'd0),
    .smp_q(12'd0),
    .smp_subband(4'd0),
    .smp_first(1'b0),
    .smp_last(1'b0),
    .smp_slot(1'b0),
    .wgt_valid(1'b0),
    .wgt_ready(wgt_ready),
    .wgt_data(128'd0),
    .wgt_last(1'b0),
    .rdo_req_valid(1'b0),
    .rdo_req_ready(rdo_req_ready),
    .rdo_req_subband(4'd0),
    .rdo_valid(rdo_valid),
    .rdo_last(rdo_last),
    .rdo_index(rdo_index),
    .rdo_i(rdo_i),
    .rdo_q(rdo_q),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pt_in_valid(1'b0),
    .pt_in_data(512'd0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // control outputs must be known once each reset has acted
  int unknown = 0;
  int checked = 0;

  task automatic check_controls(input string phase);
    logic [6:0] controls;
    controls = {smp_ready, wgt_ready, rdo_req_ready, rdo_valid, rdo_last, cfg_ack, pt_out_valid};
    checked++;
    if ($isunknown(controls)) begin
      unknown++;
      $display("XPROP unknown control output %s at %0t: smp_ready %b wgt_ready %b rdo_req_ready %b rdo_valid %b rdo_last %b cfg_ack %b pt_out_valid %b",
               phase, $time, smp_ready, wgt_ready, rdo_req_ready, rdo_valid, rdo_last, cfg_ack, pt_out_valid);
    end
  endtask

  // one register access, with the controls checked in every core cycle until the port is idle again
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read);
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(negedge core_clk);
      check_controls("in an access");
      if (checked > 2000) break;
    end
    read = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge core_clk);
      check_controls("in an access");
      if (checked > 2000) break;
    end
  endtask

  logic [31:0] read;
  int wrong_reads = 0;

  initial begin
    repeat (8) @(posedge cfg_clk);
    @(negedge core_clk);
    check_controls("in reset");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (400) begin
      @(negedge core_clk);
      check_controls("after reset");
    end

    // counter clear, then a counter read back
    access(1'b1, 16'h000C, 32'h0000_0001, read);
    access(1'b0, 16'h0010, 32'h0000_0000, read);
    if (read !== 32'd0) begin
      wrong_reads++;
      $display("XPROP read of NOSET_TONES after a counter clear returned %h", read);
    end
    if (checked < 400) $display("XPROP FAIL: only %0d cycles checked", checked);
    if (wrong_reads > 0) $display("XPROP FAIL: %0d register reads were wrong", wrong_reads);
    if (unknown == 0 && wrong_reads == 0 && checked >= 400) $display("XPROP PASS: %0d cycles, no unknown control output", checked);
    else $display("XPROP FAIL: %0d of %0d cycles had an unknown control output", unknown, checked);
    $finish;
  end

endmodule
