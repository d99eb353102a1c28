`timescale 1ns/1ps

module nie_w128_tb;

  localparam int QUARTERS = 4;
  localparam int WORDS = 128;
  localparam int BEATS = 128;

  nie_tb bench ();

  // runs whose loads meet samples
  string test_name = "workload";
  bit    held_expected;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    held_expected = test_name inside {"workload", "random", "burst", "weights", "core_reset", "cfg_reset",
                                      "counter_clear"};
  end

  // store and memory pins
  wire         rst = bench.dut.u_wgt.rst;
  wire         mem_ready = bench.dut.u_wgt.mem_ready;
  wire         set_waiting = bench.dut.u_wgt.set_waiting;
  wire         idle_set = bench.dut.u_wgt.idle_set;
  wire         rd_valid = bench.dut.u_wgt.rd_valid;
  wire         rd_set = bench.dut.u_wgt.rd_set;
  wire [5:0]   rd_addr = bench.dut.u_wgt.rd_addr;
  wire [127:0] half = bench.dut.u_wgt.half_q;
  wire [255:0] broadcast = bench.dut.u_wgt.bcast_weight_q;
  wire         clock_enable = bench.dut.u_wgt.u_ram.clock_enable;

  logic [QUARTERS-1:0] pin_ce;
  logic [QUARTERS-1:0] pin_we;
  logic [6:0]          pin_addr [QUARTERS];
  logic [63:0]         pin_wdata [QUARTERS];
  logic [63:0]         pin_rdata [QUARTERS];

  for (genvar q = 0; q < QUARTERS; q++) begin : g_pins
    assign pin_ce[q]    = bench.dut.u_wgt.u_ram.g_quarter[q].u_macro.ce_in;
    assign pin_we[q]    = bench.dut.u_wgt.u_ram.g_quarter[q].u_macro.we_in;
    assign pin_addr[q]  = bench.dut.u_wgt.u_ram.g_quarter[q].u_macro.addr_in;
    assign pin_wdata[q] = bench.dut.u_wgt.u_ram.g_quarter[q].u_macro.wd_in;
    assign pin_rdata[q] = bench.dut.u_wgt.u_ram.g_quarter[q].u_macro.rd_out;
  end

  wire [255:0] write_data = {pin_wdata[3], pin_wdata[2], pin_wdata[1], pin_wdata[0]};
  wire [255:0] read_data = {pin_rdata[3], pin_rdata[2], pin_rdata[1], pin_rdata[0]};

  // judged from the first core reset on, whatever the start state
  logic started = 1'b0;

  always @(posedge bench.core_clk) begin
    if (rst === 1'b1) begin
      started <= 1'b1;
    end
  end

  // words due at the memories, from the port's beats
  typedef struct {
    longint       due;
    logic         set;
    logic [5:0]   address;
    logic [255:0] data;
  } write_t;

  write_t       due_writes[$];
  int           beat_count = 0;
  bit           beat_long = 1'b0;
  logic [127:0] first_beat;
  longint       beat_cycle = 0;
  bit           load_full_rate = 1'b0;
  bit           loaded_full_rate = 1'b0;
  bit           load_gap = 1'b0;
  bit           loaded_gap = 1'b0;

  // previous cycles
  logic         ready_before;
  logic         mem_ready_before;
  logic         waiting_before;
  logic         rst_before = 1'b1;
  bit           final_before = 1'b0;
  bit           final_two_before = 1'b0;
  bit           read_before = 1'b0;
  bit           request_before = 1'b0;
  bit           read_two_before = 1'b0;
  bit           write_before = 1'b0;
  bit           held_before = 1'b0;
  bit           held_write_before = 1'b0;
  logic [127:0] half_before;
  logic [6:0]   written_address_before;

  // shadow of both sets, as written at the pins
  logic [255:0] shadow [WORDS];
  bit           shadow_valid [WORDS];
  bit           known_before = 1'b0;
  bit           known_two_before = 1'b0;
  logic [255:0] expected_before;
  logic [255:0] expected_two_before;
  logic [255:0] broadcast_expected;
  bit           broadcast_known = 1'b0;

  longint cycle = 0;
  int     reads = 0;
  int     writes = 0;
  int     held_cycles = 0;
  int     writes_after_read = 0;
  int     writes_before_read = 0;
  int     writes_between_reads = 0;
  int     first_beats_on_held_edge = 0;
  int     words_met = 0;
  int     loads = 0;
  int     full_rate_loads_met = 0;

  always @(posedge bench.core_clk) begin
    bit         active;
    bit         transfer;
    bit         read;
    bit         write;
    bit         due;
    bit         blocked;
    logic [6:0] address;

    cycle++;
    active = started && rst === 1'b0;
    transfer = bench.wgt_valid === 1'b1 && bench.wgt_ready === 1'b1;
    read = clock_enable === 1'b1 && pin_ce[0] === 1'b1 && pin_we[0] === 1'b0;
    write = clock_enable === 1'b1 && pin_ce[0] === 1'b1 && pin_we[0] === 1'b1;
    address = pin_addr[0];
    due = active && due_writes.size() > 0 && due_writes[0].due <= cycle;
    blocked = due && read;

    if (active) begin
      // 2.0's ready, whatever the memories do
      assert (bench.wgt_ready === (!rst_before && !ready_before && mem_ready_before && !waiting_before &&
                                   !final_two_before))
        else $error("W128 cycle %0d: wgt_ready %b, expected from ready %b, mem_ready %b, set waiting %b, final beat %b",
                    cycle, bench.wgt_ready, ready_before, mem_ready_before, waiting_before, final_two_before);

      // one access a cycle, the read where asked
      for (int q = 1; q < QUARTERS; q++) begin
        assert (pin_ce[q] === pin_ce[0] && pin_we[q] === pin_we[0] && pin_addr[q] === pin_addr[0])
          else $error("W128 cycle %0d: quarter %0d has ce %b we %b address %0d, quarter 0 ce %b we %b address %0d",
                      cycle, q, pin_ce[q], pin_we[q], pin_addr[q], pin_ce[0], pin_we[0], pin_addr[0]);
      end
      assert (!(rd_valid === 1'b1 && pin_ce[0] === 1'b1 && pin_we[0] === 1'b1))
        else $error("W128 cycle %0d: a write meets the read of set %0d word %0d", cycle, rd_set, rd_addr);
      assert (rd_valid !== 1'b1 || (read && address === {rd_set, rd_addr}))
        else $error("W128 cycle %0d: read of set %0d word %0d missing at the memories (ce %b we %b address %0d)", cycle,
                    rd_set, rd_addr, pin_ce[0], pin_we[0], address);
      assert (!read || rd_valid === 1'b1)
        else $error("W128 cycle %0d: memory read of word %0d without a request", cycle, address);
      assert (clock_enable === pin_ce[0])
        else $error("W128 cycle %0d: memory clock enable %b with ce %b", cycle, clock_enable, pin_ce[0]);

      // read data, then the broadcast word
      if (read_before && known_before) begin
        assert (read_data === expected_before)
          else $error("W128 cycle %0d: read data %h, last written %h", cycle, read_data, expected_before);
      end
      if (read_two_before) begin
        broadcast_expected = expected_two_before;
        broadcast_known = known_two_before;
      end
      if (broadcast_known) begin
        assert (broadcast === broadcast_expected)
          else $error("W128 cycle %0d: broadcast word %h, expected %h", cycle, broadcast, broadcast_expected);
      end

      // first beat held while its word waits
      // The register is not held in the cycle of the delayed write. The earliest next first beat loads on the edge that
      // writes the held word, and the memory samples the old value on that edge.
      if (held_before) begin
        assert (half === half_before)
          else $error("W128 cycle %0d: first beat register changed while its word was held", cycle);
      end

      // no reads back to back, each word written when due or one cycle later
      assert (!(rd_valid === 1'b1 && request_before))
        else $error("W128 cycle %0d: reads in two consecutive cycles", cycle);
      if (due) begin
        assert ((due_writes[0].due == cycle && (write || read)) ||
                (due_writes[0].due == cycle - 1 && held_before && write))
          else $error("W128 cycle %0d: the word due in cycle %0d (set %0d word %0d) was not written in time", cycle,
                      due_writes[0].due, due_writes[0].set, due_writes[0].address);
        if (!write && !(due_writes[0].due == cycle && read)) begin
          void'(due_writes.pop_front());
        end
      end
      if (write) begin
        assert (due && address === {due_writes[0].set, due_writes[0].address} && write_data === due_writes[0].data)
          else $error("W128 cycle %0d: write of word %0d with %h, where due %b: word %0d with %h", cycle, address,
                      write_data, due, due ? {due_writes[0].set, due_writes[0].address} : 7'bx,
                      due ? due_writes[0].data : 256'bx);
        if (due) begin
          void'(due_writes.pop_front());
        end
      end

      // counts
      if (held_write_before && half !== half_before) first_beats_on_held_edge++;
      if (read) reads++;
      if (write) writes++;
      if (write && read_before) writes_after_read++;
      if (write_before && read) writes_before_read++;
      if (write_before && read && read_two_before) writes_between_reads++;
      if (blocked) held_cycles++;

      if (!read && !read_before) begin
        load_gap = 1'b1;
        loaded_gap = 1'b1;
      end

      // full-rate loads against full-rate reads
      if (write_before) begin
        if (held_write_before || (read_two_before && read)) begin
          words_met = written_address_before[5:0] == 6'd0 ? 1 : words_met + 1;
        end else if (written_address_before[5:0] == 6'd0) begin
          words_met = 0;
        end
        if (written_address_before[5:0] == 6'd63 && loaded_full_rate) begin
          if (words_met == BEATS / 2 && !loaded_gap) full_rate_loads_met++;
          loaded_full_rate = 1'b0;
        end
      end
    end else begin
      due_writes.delete();
      broadcast_known = 1'b0;
    end

    // shadow
    read_two_before = active && read_before;
    known_two_before = known_before;
    expected_two_before = expected_before;
    if (started && write) begin
      shadow[address] = write_data;
      shadow_valid[address] = 1'b1;
    end
    read_before = active && read;
    request_before = rd_valid === 1'b1;
    known_before = read && shadow_valid[address];
    expected_before = shadow[address];
    held_write_before = active && write && held_before;
    write_before = active && write;
    written_address_before = address;
    held_before = blocked;
    half_before = half;

    // beats as the port takes them, each word due two cycles after its second beat
    final_two_before = final_before;
    final_before = 1'b0;
    if (!active) begin
      beat_count = 0;
      beat_long = 1'b0;
    end else if (transfer) begin
      final_before = bench.wgt_last === 1'b1 && beat_count == BEATS - 1 && !beat_long;
      load_full_rate = beat_count == 0 || (load_full_rate && cycle - beat_cycle == 2);
      load_gap = beat_count == 0 ? 1'b0 : load_gap;
      beat_cycle = cycle;
      if (final_before) begin
        loads++;
        loaded_full_rate = load_full_rate;
        loaded_gap = load_gap;
      end
      if (beat_count < BEATS && beat_count % 2 == 1) begin
        due_writes.push_back('{due: cycle + 2, set: 1'bx, address: 6'(beat_count / 2),
                               data: {bench.wgt_data, first_beat}});
      end
      if (beat_count % 2 == 0) begin
        first_beat = bench.wgt_data;
      end
      if (bench.wgt_last === 1'b1) begin
        beat_count = 0;
        beat_long = 1'b0;
      end else if (beat_count >= BEATS) begin
        beat_long = 1'b1;
      end else begin
        beat_count++;
      end
    end

    // set latched with the second beat
    foreach (due_writes[n]) begin
      if (due_writes[n].due == cycle + 1) begin
        due_writes[n].set = idle_set;
      end
    end

    ready_before = bench.wgt_ready;
    mem_ready_before = mem_ready;
    waiting_before = set_waiting;
    rst_before = rst !== 1'b0;
  end

  // a run whose loads meet samples must hold some writes
  final begin
    $display("W128 %s: %0d reads, %0d writes, %0d held behind a read", test_name, reads, writes, held_cycles);
    $display("W128 %s: writes %0d after a read, %0d before a read, %0d between two reads", test_name,
             writes_after_read, writes_before_read, writes_between_reads);
    $display("W128 %s: %0d first beats loaded on a held write's edge", test_name, first_beats_on_held_edge);
    $display("W128 %s: %0d loads, %0d of them with a beat every other cycle against a read every other cycle",
             test_name, loads, full_rate_loads_met);
    if (held_expected) begin
      assert (held_cycles > 0)
        else $error("W128 %s: no write was held behind a read", test_name);
    end
  end

endmodule
