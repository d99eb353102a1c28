`timescale 1ns/1ps

// Runs level nie_w128's testbench and compares, in every core_clk cycle after the first core reset, each memory's clock
// enable with the enables that the memory samples at the end of that cycle: nine covariance memories a lane, and the
// four weight memories, each behind a clock gate of its own.
module nie_w128_gate_check;

  localparam int RAMS = 9;
  localparam int QUARTERS = 4;
  localparam int MEMORIES = 2 * RAMS + QUARTERS;

  nie_w128_tb level ();

  logic started = 1'b0;
  int   cycles = 0;
  int   misses = 0;
  int   enabled [MEMORIES];

  initial begin
    foreach (enabled[m]) begin
      enabled[m] = 0;
    end
  end

  task automatic compare(input int memory, input string name, input logic enable, input logic access);
    if (enable !== access) begin
      misses++;
      if (misses <= 20) begin
        $display("GATE MISS %s at %0t: clock enable %b, access %b", name, $realtime, enable, access);
      end
    end
    if (enable === 1'b1) begin
      enabled[memory]++;
    end
  endtask

  always @(posedge level.bench.core_clk) begin
    if (level.bench.dut.u_upd0.rst === 1'b1) begin
      started <= 1'b1;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar k = 0; k < RAMS; k++) begin : g_ram
      if (l == 0) begin : g_lane0
        always @(posedge level.bench.core_clk) begin
          if (started) begin
            compare(k, $sformatf("u_upd0.g_ram[%0d]", k), level.bench.dut.u_upd0.g_ram[k].u_ram.clock_enable,
                    level.bench.dut.u_upd0.g_ram[k].u_ram.ren | level.bench.dut.u_upd0.g_ram[k].u_ram.wen);
          end
        end
      end else begin : g_lane1
        always @(posedge level.bench.core_clk) begin
          if (started) begin
            compare(RAMS + k, $sformatf("u_upd1.g_ram[%0d]", k), level.bench.dut.u_upd1.g_ram[k].u_ram.clock_enable,
                    level.bench.dut.u_upd1.g_ram[k].u_ram.ren | level.bench.dut.u_upd1.g_ram[k].u_ram.wen);
          end
        end
      end
    end
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    always @(posedge level.bench.core_clk) begin
      if (started) begin
        compare(2 * RAMS + q, $sformatf("u_wgt.u_ram.g_quarter[%0d]", q),
                level.bench.dut.u_wgt.u_ram.g_quarter[q].u_gate.en,
                level.bench.dut.u_wgt.u_ram.g_quarter[q].u_macro.ce_in);
      end
    end
  end

  always @(posedge level.bench.core_clk) begin
    if (started) begin
      cycles++;
    end
  end

  final begin
    for (int m = 0; m < MEMORIES; m++) begin
      $display("GATE RATE memory %0d enabled in %0d of %0d cycles (%.2f%%)", m, enabled[m], cycles,
               cycles == 0 ? 0.0 : 100.0 * enabled[m] / cycles);
    end
    if (cycles == 0) begin
      $display("GATE FAIL no cycle was compared");
    end else if (misses != 0) begin
      $display("GATE FAIL %0d cycles where a clock enable differs from the access", misses);
    end else begin
      $display("GATE PASS %0d cycles of %0d memories, clock enable equal to the access in each", cycles, MEMORIES);
    end
  end

endmodule
