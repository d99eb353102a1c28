module nie_weight_store #(
  parameter int BEAMS = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  wgt_valid,
  output logic                  wgt_ready,
  input  logic [127:0]          wgt_data,
  input  logic                  wgt_last,

  input  logic                  mem_ready,
  input  logic                  rd_valid,
  input  logic [5:0]            rd_addr,
  input  logic                  rd_set,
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
  logic         write_a;
  logic         write_b;
  logic [255:0] word;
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
  assign read_a  = rd_valid && !rd_set;
  assign read_b  = rd_valid && rd_set;
  assign write_a = write && !idle;
  assign write_b = write && idle;
  assign word    = {wgt_data_q, half_q};

  nie_wgt_ram u_ram_a (
    .clk   (clk),
    .ce    (read_a || write_a),
    .we    (write_a),
    .addr  (write_a ? beats_q[6:1] : rd_addr),
    .wdata (word),
    .rdata (rdata_a)
  );

  nie_wgt_ram u_ram_b (
    .clk   (clk),
    .ce    (read_b || write_b),
    .we    (write_b),
    .addr  (write_b ? beats_q[6:1] : rd_addr),
    .wdata (word),
    .rdata (rdata_b)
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
    if (rst) begin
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
