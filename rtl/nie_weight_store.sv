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
  logic         fetch_set_q;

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
  logic         read_a;
  logic         read_b;
  logic [255:0] word;
  logic         write_a_q;
  logic         write_b_q;
  logic [5:0]   write_address_q;
  logic [127:0] second_q;
  logic         enable_a_q;
  logic         enable_b_q;
  logic [255:0] rdata_a;
  logic [255:0] rdata_b;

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

  // memories: the idle set takes loads, the tone's set is read
  // A word is written in the cycle after its second beat is taken, from registers, so that the memory's clock enable is
  // known a cycle ahead without the port. By then the beat count has moved on.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_a_q <= 1'b0;
      write_b_q <= 1'b0;
    end else begin
      write_a_q <= write && !idle;
      write_b_q <= write && idle;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_address_q <= beats_q[6:1];
      second_q        <= wgt_data_q;
    end
  end

  // memory clock enables, a cycle ahead of the access
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_a_q <= 1'b0;
      enable_b_q <= 1'b0;
    end else begin
      enable_a_q <= (rd_valid_next && !rd_set_next) || (write && !idle);
      enable_b_q <= (rd_valid_next && rd_set_next) || (write && idle);
    end
  end

  assign read_a  = rd_valid && !rd_set;
  assign read_b  = rd_valid && rd_set;
  assign word    = {second_q, half_q};

  nie_wgt_ram u_ram_a (
    .clk         (clk),
    .test_en     (scan_en),
    .clock_enable(enable_a_q),
    .ce          (read_a || write_a_q),
    .we          (write_a_q),
    .addr        (write_a_q ? write_address_q : rd_addr),
    .wdata       (word),
    .rdata       (rdata_a)
  );

  nie_wgt_ram u_ram_b (
    .clk         (clk),
    .test_en     (scan_en),
    .clock_enable(enable_b_q),
    .ce          (read_b || write_b_q),
    .we          (write_b_q),
    .addr        (write_b_q ? write_address_q : rd_addr),
    .wdata       (word),
    .rdata       (rdata_b)
  );

  // weight broadcast
  always_ff @(posedge clk) begin
    fetch_set_q           <= rd_set;
    bcast_weight_q        <= fetch_set_q ? rdata_b[WIDTH-1:0] : rdata_a[WIDTH-1:0];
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
