`timescale 1ns/1ps

// Runs the testbench and compares, in every core_clk cycle after the first core reset, each memory's clock enable with
// the enables that the memory samples at the end of that cycle. BEAMS = 16 gives nine memories a lane.
module nie_gate_check;

  localparam int RAMS = 9;

  nie_tb bench ();

  logic started = 1'b0;
  int   cycles = 0;
  int   misses = 0;
  int   enabled [2*RAMS+2];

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

  always @(posedge bench.core_clk) begin
    if (bench.dut.u_upd0.rst === 1'b1) begin
      started <= 1'b1;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar k = 0; k < RAMS; k++) begin : g_ram
      if (l == 0) begin : g_lane0
        always @(posedge bench.core_clk) begin
          if (started) begin
            compare(k, $sformatf("u_upd0.g_ram[%0d]", k), bench.dut.u_upd0.g_ram[k].u_ram.clock_enable,
                    bench.dut.u_upd0.g_ram[k].u_ram.ren | bench.dut.u_upd0.g_ram[k].u_ram.wen);
          end
        end
      end else begin : g_lane1
        always @(posedge bench.core_clk) begin
          if (started) begin
            compare(RAMS + k, $sformatf("u_upd1.g_ram[%0d]", k), bench.dut.u_upd1.g_ram[k].u_ram.clock_enable,
                    bench.dut.u_upd1.g_ram[k].u_ram.ren | bench.dut.u_upd1.g_ram[k].u_ram.wen);
          end
        end
      end
    end
  end

  always @(posedge bench.core_clk) begin
    if (started) begin
      cycles++;
      compare(2 * RAMS, "u_wgt.u_ram_a", bench.dut.u_wgt.u_ram_a.clock_enable, bench.dut.u_wgt.u_ram_a.ce);
      compare(2 * RAMS + 1, "u_wgt.u_ram_b", bench.dut.u_wgt.u_ram_b.clock_enable, bench.dut.u_wgt.u_ram_b.ce);
    end
  end

  final begin
    for (int m = 0; m < 2 * RAMS + 2; m++) begin
      $display("GATE RATE memory %0d enabled in %0d of %0d cycles (%.2f%%)", m, enabled[m], cycles,
               cycles == 0 ? 0.0 : 100.0 * enabled[m] / cycles);
    end
    if (cycles == 0) begin
      $display("GATE FAIL no cycle was compared");
    end else if (misses != 0) begin
      $display("GATE FAIL %0d cycles where a clock enable differs from the access", misses);
    end else begin
      $display("GATE PASS %0d cycles of 20 memories, clock enable equal to the access in each", cycles);
    end
  end

endmodule
