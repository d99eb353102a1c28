module nie_readout #(
  parameter int BEAMS = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rdo_req_valid,
  input  logic [3:0]  rdo_req_subband,
  output logic        rdo_req_ready,
  output logic        rdo_valid,
  output logic        rdo_last,
  output logic [7:0]  rdo_index,
  output logic [23:0] rdo_i,
  output logic [23:0] rdo_q,

  input  logic        tail_valid,
  input  logic [3:0]  tail_subband,
  input  logic        zout_valid,
  input  logic [3:0]  zout_subband,
  input  logic        zout_done,

  input  logic        lane0_tone_busy,
  input  logic [3:0]  lane0_tone_subband,
  input  logic [1:0]  lane_cleared,
  input  logic [95:0] lane_rd_data,
  output logic [1:0]  lane_claim,
  output logic [1:0]  lane_read,
  output logic [10:0] lane_word,
  output logic [3:0]  lane_bank_next,
  output logic [1:0]  lane_hold,

  output logic        mem_ready,
  output logic        readout_active
);

  localparam int ENTRIES = BEAMS * (BEAMS + 1) / 2;
  localparam int HALF = (ENTRIES + 1) / 2;
  localparam logic [6:0] LAST_0 = 7'(HALF - 1);
  localparam logic [6:0] LAST_1 = 7'(ENTRIES - HALF - 1);

  // request port
  logic       req_valid_q;
  logic [3:0] req_subband_q;
  logic       ready_before_q;
  logic       handshake;
  logic       busy_q;
  logic       mem_ready_q;

  always_ff @(posedge clk) begin
    req_valid_q <= rdo_req_valid;
    req_subband_q <= rdo_req_subband;
  end

  assign handshake = req_valid_q & ready_before_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_req_ready <= 1'b0;
      ready_before_q <= 1'b0;
      busy_q <= 1'b0;
      mem_ready_q <= 1'b0;
    end else begin
      rdo_req_ready <= mem_ready_q & ~rdo_req_ready & ~handshake & ~(busy_q & ~rdo_last);
      ready_before_q <= rdo_req_ready;
      busy_q <= handshake | (busy_q & ~rdo_last);
      mem_ready_q <= &lane_cleared;
    end
  end

  // snapshot of the tones in flight
  logic       waiting_q;
  logic       active_q;
  logic [3:0] subband_q;
  logic [3:0] subband;
  logic       tail_before_q;
  logic       tail_moved;
  logic       mark_tail_q;
  logic       mark_zout_q;
  logic       zout_marked;
  logic       tail_pending;
  logic       zout_pending;
  logic       lane0_pending;
  logic       remaining;
  logic       start;

  assign subband = handshake ? req_subband_q : subband_q;
  assign tail_moved = tail_before_q & ~tail_valid;
  assign zout_marked = tail_moved ? mark_tail_q : mark_zout_q;

  assign tail_pending = handshake ? tail_valid & (tail_subband == subband) : mark_tail_q;
  assign zout_pending = zout_valid & ~zout_done & (handshake ? zout_subband == subband : zout_marked);

  // Lane 0 must have issued its half of every tone of the snapshot; its last writes are not waited for, since the
  // readout reads the entries in the lane's own order and reaches each one at least HALF - 3 cycles after its write.
  // A tone that lane 1 has taken is not waited for: lane 1 issues an entry in every cycle until the readout claims it,
  // which is HALF + 1 cycles after the start, by when the tone's last entry has been issued, and the readout reads each
  // entry of that half at least HALF - 4 cycles after its write. A tone of the snapshot that lane 1 has not yet taken
  // is still in z_out and is waited for there.
  assign lane0_pending = lane0_tone_busy & (lane0_tone_subband == subband);

  assign remaining = tail_pending | zout_pending | lane0_pending;
  assign start = (handshake | waiting_q) & ~remaining;

  always_ff @(posedge clk) begin
    tail_before_q <= tail_valid;
    if (handshake) begin
      subband_q <= req_subband_q;
      mark_tail_q <= tail_valid & (tail_subband == req_subband_q);
      mark_zout_q <= zout_valid & (zout_subband == req_subband_q);
    end else begin
      if (tail_moved) begin
        mark_tail_q <= 1'b0;
      end
      mark_zout_q <= zout_valid & zout_marked;
    end
  end

  // later tones of the subband wait in z_out until the lane's half has been read
  logic       lane_q;
  logic [1:0] guard;

  assign guard[0] = waiting_q | (active_q & ~lane_q);
  assign guard[1] = waiting_q | active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_hold <= 2'b00;
    end else begin
      lane_hold <= guard & {2{zout_valid & (zout_subband == subband_q) & ~zout_marked}};
    end
  end

  // read sequence, lane 0 then lane 1
  logic [6:0]  count_q;
  logic [10:0] word_q;
  logic        count_end;
  logic        active_next;
  logic        lane_next;
  logic [1:0]  read_next;

  assign count_end = count_q == (lane_q ? LAST_1 : LAST_0);
  assign active_next = start | (active_q & ~(lane_q & count_end));
  assign lane_next = ~start & (lane_q | (active_q & count_end));
  assign read_next = {active_q & lane_q, active_q & ~lane_q};
  assign lane_claim = read_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      waiting_q <= (handshake | waiting_q) & remaining;
      active_q <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= lane_next;
    if (start || (active_q && count_end)) begin
      count_q <= '0;
      word_q <= 11'(HALF * subband);
    end else if (active_q) begin
      count_q <= count_q + 1'b1;
      word_q <= word_q + 1'b1;
    end
  end

  // read address to the lane, then capture of the memory output
  logic [1:0] read_q;
  logic       read_last_q;
  logic       capture_q;
  logic       capture_lane_q;
  logic       capture_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 2'b00;
      capture_q <= 1'b0;
      rdo_valid <= 1'b0;
      rdo_last <= 1'b0;
    end else begin
      read_q <= read_next;
      capture_q <= |read_q;
      rdo_valid <= capture_q;
      rdo_last <= capture_q & capture_last_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_word <= word_q;
    read_last_q <= lane_q & count_end;
    capture_lane_q <= read_q[1];
    capture_last_q <= read_last_q;
    rdo_index <= rdo_valid ? rdo_index + 1'b1 : 8'd0;
    if (capture_q) begin
      {rdo_q, rdo_i} <= capture_lane_q ? lane_rd_data[95:48] : lane_rd_data[47:0];
    end
  end

  assign lane_read = read_q;
  assign lane_bank_next = word_q[10:7];
  assign mem_ready = mem_ready_q;
  assign readout_active = busy_q;

endmodule
