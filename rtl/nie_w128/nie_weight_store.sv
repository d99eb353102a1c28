module nie_weight_store #(
  parameter int BEAMS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  counter_clear,
  input  logic                  scan_en,

  input  logic                  wgt_valid,
  output logic                  wgt_ready,
  input  logic [127:0]          wgt_data,
  input  logic                  wgt_last,

  input  logic                  mem_ready,
  input  logic                  rd_valid,
  input  logic [5:0]            rd_addr,
  input  logic                  rd_set,
  input  logic                  rd_valid_next,
  input  logic                  rd_set_next,
  input  logic                  set_swap,
  output logic                  set_active,
  output logic                  active_set,
  output logic                  idle_set,
  output logic                  set_waiting,
  output logic                  set_ripe,

  output logic [16*BEAMS-1:0]   lane_weight,

  output logic [15:0]           cnt_short,
  output logic [15:0]           cnt_long
);

  localparam int LANES  = BEAMS / 2;
  localparam int LOWER  = (LANES + 1) / 2;
  localparam int WIDTH  = 32 * LANES;
  localparam int SPLIT  = 32 * LOWER;

  logic         wgt_valid_q;
  logic [127:0] wgt_data_q;
  logic         wgt_last_q;
  logic         wgt_ready_q;
  logic         ready_seen_q;

  logic [7:0]   beats_q;
  logic         long_q;
  logic [127:0] half_q;
  logic         loaded_q;
  logic [2:0]   age_q;
  logic         ripe_q;
  logic         active_q;
  logic         active_set_q;

  logic [WIDTH-1:0]       bcast_weight_q;
  logic [SPLIT-1:0]       bcast_group0_weight_q;
  logic [WIDTH-SPLIT-1:0] bcast_group1_weight_q;

  logic         short_event_q;
  logic         long_event_q;
  logic [15:0]  short_count_q;
  logic [15:0]  long_count_q;

  logic         taken;
  logic         complete;
  logic         write;
  logic         idle;
  logic [255:0] word;
  logic         write_q;
  logic         held_q;
  logic         write_set_q;
  logic [5:0]   write_address_q;
  logic [127:0] second_q;
  logic         mem_write;
  logic         enable_q;
  logic [3:0]   loaded_word_q;
  logic [255:0] rdata;

  // weight port
  always_ff @(posedge clk) begin
    wgt_valid_q <= wgt_valid;
    wgt_data_q  <= wgt_data;
    wgt_last_q  <= wgt_last;
  end

  assign taken    = wgt_valid_q && ready_seen_q;
  assign complete = taken && wgt_last_q && beats_q == 8'd127 && !long_q;
  assign write    = taken && !beats_q[7] && beats_q[0];
  // with no set active, set A takes the first load
  assign idle     = active_q ? !active_set_q : active_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_ready_q  <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      wgt_ready_q  <= !wgt_ready_q && mem_ready && !loaded_q && !complete;
      ready_seen_q <= wgt_ready_q;
    end
  end

  // beat count and load errors
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_q <= 8'd0;
      long_q  <= 1'b0;
    end else if (taken) begin
      if (wgt_last_q) begin
        beats_q <= 8'd0;
        long_q  <= 1'b0;
      end else if (beats_q[7]) begin
        long_q  <= 1'b1;
      end else begin
        beats_q <= beats_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken && !beats_q[0]) begin
      half_q <= wgt_data_q;
    end
  end

  // loaded set, its age and the swap
  // Ripe rises nine cycles after the final beat was taken, when a first sample taken eight cycles after that beat
  // is decided, so the swap follows from the two handshake cycles alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_q     <= 1'b0;
      age_q        <= 3'd0;
      ripe_q       <= 1'b0;
      active_q     <= 1'b0;
      active_set_q <= 1'b0;
    end else if (set_swap) begin
      loaded_q     <= 1'b0;
      ripe_q       <= 1'b0;
      active_q     <= 1'b1;
      active_set_q <= idle;
    end else if (complete) begin
      loaded_q     <= 1'b1;
      age_q        <= 3'd0;
    end else if (loaded_q && !ripe_q) begin
      age_q        <= age_q + 3'd1;
      ripe_q       <= age_q == 3'd6;
    end
  end

  // memories: both sets in one word-sliced store, set A at words 0 to 63 and set B at 64 to 127
  // A word is due for writing in the cycle after its second beat is taken, from registers that hold its second beat,
  // address and set. The read keeps its cycle: a write that meets a read is held one cycle in those registers. Reads
  // come at most every other cycle, so the held write always goes next, before another second beat can arrive. The
  // first beat is not held: the earliest next first beat loads on the edge that writes the held word.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      held_q  <= 1'b0;
    end else begin
      write_q <= write;
      held_q  <= write_q && rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_set_q     <= idle;
      write_address_q <= beats_q[6:1];
      second_q        <= wgt_data_q;
    end
  end

  assign mem_write = (write_q || held_q) && !rd_valid;

  // memory clock enable, a cycle ahead of the access: a read, a word due, or a word held behind a read
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= rd_valid_next || write || (write_q && rd_valid);
    end
  end

  assign word = {second_q, half_q};

  nie_wgt_ram u_ram (
    .clk         (clk),
    .test_en     (scan_en),
    .clock_enable(enable_q),
    .ce          (rd_valid || mem_write),
    .we          (mem_write),
    .addr        (mem_write ? {write_set_q, write_address_q} : {rd_set, rd_addr}),
    .wdata       (word),
    .rdata       (rdata)
  );

  // weight broadcast
  // The memories' output changes on every enabled edge, writes included, so the word register loads only in the
  // cycle after a read and holds while the lanes take both beams from it. Its enable comes in four copies, one for
  // each quarter of the word.
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_word_q <= 4'd0;
    end else begin
      loaded_word_q <= {4{rd_valid}};
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    localparam int LOW  = q * WIDTH / 4;
    localparam int HIGH = (q + 1) * WIDTH / 4 - 1;
    always_ff @(posedge clk) begin
      if (loaded_word_q[q]) begin
        bcast_weight_q[HIGH:LOW] <= rdata[HIGH:LOW];
      end
    end
  end

  always_ff @(posedge clk) begin
    bcast_group0_weight_q <= bcast_weight_q[SPLIT-1:0];
    bcast_group1_weight_q <= bcast_weight_q[WIDTH-1:SPLIT];
  end

  // error counters
  always_ff @(posedge clk) begin
    if (rst) begin
      short_event_q <= 1'b0;
      long_event_q  <= 1'b0;
    end else begin
      short_event_q <= taken && wgt_last_q && beats_q < 8'd127;
      long_event_q  <= taken && wgt_last_q && (long_q || beats_q[7]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      short_count_q <= 16'd0;
      long_count_q  <= 16'd0;
    end else begin
      short_count_q <= short_count_q + {15'd0, short_event_q && short_count_q != 16'hFFFF};
      long_count_q  <= long_count_q + {15'd0, long_event_q && long_count_q != 16'hFFFF};
    end
  end

  assign wgt_ready   = wgt_ready_q;
  assign set_active  = active_q;
  assign active_set  = active_set_q;
  assign idle_set    = idle;
  assign set_waiting = loaded_q;
  assign set_ripe    = ripe_q;
  assign lane_weight = {bcast_group1_weight_q, bcast_group0_weight_q};
  assign cnt_short   = short_count_q;
  assign cnt_long    = long_count_q;

endmodule
