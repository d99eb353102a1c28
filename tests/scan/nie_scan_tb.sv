`timescale 1ns/1ps

module nie_scan_tb;

  localparam int CHAINS = 17;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode runs both clocks at 10 ns
  always #5.0 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  nie_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_ready(),
    .smp_i(12'd0),
    .smp_q(12'd0),
    .smp_subband(4'd0),
    .smp_first(1'b0),
    .smp_last(1'b0),
    .smp_slot(1'b0),
    .wgt_valid(1'b0),
    .wgt_ready(),
    .wgt_data(128'd0),
    .wgt_last(1'b0),
    .rdo_req_valid(1'b0),
    .rdo_req_ready(),
    .rdo_req_subband(4'd0),
    .rdo_valid(),
    .rdo_last(),
    .rdo_index(),
    .rdo_i(),
    .rdo_q(),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata(),
    .pt_in_valid(1'b0),
    .pt_in_data(512'd0),
    .pt_out_valid(),
    .pt_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and polarity come from the stitching report, as plusargs
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;

  // each chain gets its own pattern, so a swapped or merged chain shows
  logic [CHAINS-1:0] sent [$];
  int errors = 0;
  int compared = 0;
  int unknown = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverting_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // two passes of the longest chain: the first fills it, the second is compared
    for (int cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]][chain] ^ inverting[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown++;
          end else if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) $display("SCAN mismatch chain %0d cycle %0d: got %b expected %b", chain, cycle, scan_out[chain], expected);
          end
          compared++;
        end
      end
      scan_in = CHAINS'($urandom());
      sent.push_back(scan_in);
    end

    if (errors == 0 && unknown == 0 && compared > 0) begin
      $display("SCAN PASS: %0d chains, longest %0d, %0d bits compared", CHAINS, longest, compared);
    end else begin
      $display("SCAN FAIL: %0d mismatches, %0d unknown, %0d compared", errors, unknown, compared);
    end
    $finish;
  end

endmodule
