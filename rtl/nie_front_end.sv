module nie_front_end (
  input  logic        clk,
  input  logic        rst,
  input  logic        counter_clear,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [3:0]  smp_subband,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic        smp_slot,

  input  logic        mem_ready,
  input  logic [3:0]  cfg_s,
  input  logic [2:0]  cfg_kcode,
  input  logic [3:0]  cfg_p,
  input  logic [3:0]  cfg_t,

  input  logic        set_active,
  input  logic        active_set,
  input  logic        idle_set,
  input  logic        set_ripe,
  output logic        set_swap,
  output logic        rd_valid,
  output logic [5:0]  rd_addr,
  output logic        rd_set,
  output logic        rd_valid_next,
  output logic        rd_set_next,

  output logic [1:0]  lane_valid,
  output logic [1:0]  lane_first,
  output logic [1:0]  lane_end,
  output logic [7:0]  lane_s,
  output logic [47:0] lane_sample,

  output logic        zout_valid,
  output logic [3:0]  zout_subband,
  output logic [2:0]  zout_kcode,
  output logic [3:0]  zout_p,
  output logic [3:0]  zout_t,
  input  logic        zout_release,
  output logic        tail_valid,
  output logic [3:0]  tail_subband,

  output logic [15:0] cnt_noset,
  output logic [15:0] cnt_frame,
  output logic [15:0] cnt_stray,
  output logic [15:0] cnt_slot
);

  // the lanes write the last z of a tone eleven cycles after its antenna 63 is decided
  localparam logic [3:0] TAIL_CYCLES = 4'd10;

  logic        smp_valid_q;
  logic [11:0] smp_i_q;
  logic [11:0] smp_q_q;
  logic [3:0]  smp_subband_q;
  logic        smp_first_q;
  logic        smp_last_q;
  logic        smp_slot_q;
  logic        smp_ready_q;
  logic        ready_seen_q;

  logic        open_q;
  logic        noset_q;
  logic [5:0]  antenna_q;
  logic        final_q;
  logic        tone_set_q;
  logic [3:0]  tone_subband_q;
  logic [3:0]  tone_s_q;
  logic [2:0]  tone_kcode_q;
  logic [3:0]  tone_p_q;
  logic [3:0]  tone_t_q;

  logic        stall_q;
  logic        set_swap_q;
  logic        rd_valid_q;
  logic [5:0]  rd_addr_q;
  logic        rd_set_q;

  logic        issue_first_q;
  logic        issue_end_q;
  logic [3:0]  issue_s_q;
  logic [23:0] issue_sample_q;
  logic        fetch_valid_q;
  logic        fetch_first_q;
  logic        fetch_end_q;
  logic [3:0]  fetch_s_q;

  logic        bcast_valid_q;
  logic        bcast_first_q;
  logic        bcast_end_q;
  logic [3:0]  bcast_s_q;
  logic [23:0] bcast_sample_q;
  logic [1:0]  bcast_group_valid_q;
  logic [1:0]  bcast_group_first_q;
  logic [1:0]  bcast_group_end_q;
  logic [7:0]  bcast_group_s_q;
  logic [47:0] bcast_group_sample_q;

  logic        tail_q;
  logic [3:0]  tail_count_q;
  logic [3:0]  tail_subband_q;
  logic [2:0]  tail_kcode_q;
  logic [3:0]  tail_p_q;
  logic [3:0]  tail_t_q;
  logic        zout_valid_q;
  logic [3:0]  zout_subband_q;
  logic [2:0]  zout_kcode_q;
  logic [3:0]  zout_p_q;
  logic [3:0]  zout_t_q;

  logic        noset_event_q;
  logic [1:0]  frame_event_q;
  logic        stray_event_q;
  logic        slot_event_q;
  logic [15:0] noset_count_q;
  logic [15:0] frame_count_q;
  logic [15:0] stray_count_q;
  logic [15:0] slot_count_q;

  logic        taken;
  logic        live;
  logic        swap;
  logic        has_set;
  logic        opens;
  logic        continues;
  logic        at_end;
  logic        complete;
  logic        use_sample;
  logic        chosen_set;
  logic        read_set;
  logic        drop_open;
  logic        drop_single;
  logic        drop_running;
  logic        final_next;
  logic        tail_done;
  logic [16:0] frame_sum;

  // sample port
  always_ff @(posedge clk) begin
    smp_valid_q   <= smp_valid;
    smp_i_q       <= smp_i;
    smp_q_q       <= smp_q;
    smp_subband_q <= smp_subband;
    smp_first_q   <= smp_first;
    smp_last_q    <= smp_last;
    smp_slot_q    <= smp_slot;
  end

  // framing
  assign taken       = smp_valid_q && ready_seen_q;
  assign live        = open_q && !noset_q;
  assign swap        = taken && smp_first_q && smp_slot_q && set_ripe;
  assign has_set     = swap || set_active;
  assign chosen_set  = swap ? idle_set : active_set;
  assign opens       = taken && smp_first_q;
  assign continues   = taken && !smp_first_q && open_q;
  assign at_end      = antenna_q == 6'd63;
  assign complete    = taken && !smp_first_q && smp_last_q && final_q;
  assign use_sample  = (opens && has_set) || (continues && !noset_q);

  assign drop_open    = opens && live;
  assign drop_single  = opens && has_set && smp_last_q;
  assign drop_running = continues && !noset_q && (smp_last_q != at_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q    <= 1'b0;
      noset_q   <= 1'b0;
      antenna_q <= 6'd0;
    end else if (opens) begin
      open_q    <= !smp_last_q;
      noset_q   <= !has_set;
      antenna_q <= 6'd1;
    end else if (continues) begin
      open_q    <= !smp_last_q && !at_end;
      antenna_q <= antenna_q + 6'd1;
    end
  end

  // the next sample is antenna 63 of a tone that reaches the lanes
  assign final_next = taken ? (continues && !noset_q && !smp_last_q && antenna_q == 6'd62) : final_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_q <= 1'b0;
    end else begin
      final_q <= final_next;
    end
  end

  always_ff @(posedge clk) begin
    if (opens) begin
      tone_set_q     <= chosen_set;
      tone_subband_q <= smp_subband_q;
      tone_s_q       <= cfg_s;
      tone_kcode_q   <= cfg_kcode;
      tone_p_q       <= cfg_p;
      tone_t_q       <= cfg_t;
    end
  end

  // ready, held off antenna 63 while z_out or the tail is occupied
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_ready_q  <= 1'b0;
      ready_seen_q <= 1'b0;
      stall_q      <= 1'b0;
    end else begin
      smp_ready_q  <= !smp_ready_q && mem_ready && !(final_next && stall_q);
      ready_seen_q <= smp_ready_q;
      stall_q      <= complete || tail_q || (zout_valid_q && !zout_release);
    end
  end

  // weight read and set choice
  always_ff @(posedge clk) begin
    if (rst) begin
      set_swap_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      set_swap_q <= swap;
      rd_valid_q <= use_sample;
    end
  end

  assign read_set = smp_first_q ? chosen_set : tone_set_q;

  always_ff @(posedge clk) begin
    if (use_sample) begin
      rd_addr_q <= smp_first_q ? 6'd0 : antenna_q;
      rd_set_q  <= read_set;
    end
  end

  // sample broadcast, aligned with the weight word
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q       <= 1'b0;
      bcast_valid_q       <= 1'b0;
      bcast_group_valid_q <= 2'b00;
    end else begin
      fetch_valid_q       <= rd_valid_q;
      bcast_valid_q       <= fetch_valid_q;
      bcast_group_valid_q <= {2{bcast_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    issue_first_q        <= smp_first_q;
    issue_end_q          <= complete;
    issue_s_q            <= smp_first_q ? cfg_s : tone_s_q;
    fetch_first_q        <= issue_first_q;
    fetch_end_q          <= issue_end_q;
    fetch_s_q            <= issue_s_q;
    bcast_first_q        <= fetch_first_q;
    bcast_end_q          <= fetch_end_q;
    bcast_s_q            <= fetch_s_q;
    bcast_sample_q       <= issue_sample_q;
    bcast_group_first_q  <= {2{bcast_first_q}};
    bcast_group_end_q    <= {2{bcast_end_q}};
    bcast_group_s_q      <= {2{bcast_s_q}};
    bcast_group_sample_q <= {2{bcast_sample_q}};
  end

  // loaded in every ready cycle: a sample is held two cycles, which is as long as the broadcast needs it
  always_ff @(posedge clk) begin
    if (ready_seen_q) begin
      issue_sample_q <= {smp_q_q, smp_i_q};
    end
  end

  // tail and z_out
  assign tail_done = tail_q && tail_count_q == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q       <= 1'b0;
      tail_count_q <= 4'd0;
      zout_valid_q <= 1'b0;
    end else begin
      if (complete) begin
        tail_q       <= 1'b1;
        tail_count_q <= TAIL_CYCLES;
      end else if (tail_done) begin
        tail_q       <= 1'b0;
      end else if (tail_q) begin
        tail_count_q <= tail_count_q - 4'd1;
      end
      if (tail_done) begin
        zout_valid_q <= 1'b1;
      end else if (zout_release) begin
        zout_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tail_q) begin
      tail_subband_q <= tone_subband_q;
      tail_kcode_q   <= tone_kcode_q;
      tail_p_q       <= tone_p_q;
      tail_t_q       <= tone_t_q;
    end
    if (tail_done) begin
      zout_subband_q <= tail_subband_q;
      zout_kcode_q   <= tail_kcode_q;
      zout_p_q       <= tail_p_q;
      zout_t_q       <= tail_t_q;
    end
  end

  // error counters; a first sample can drop two tones at once
  assign frame_sum = {1'b0, frame_count_q} + {15'd0, frame_event_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      noset_event_q <= 1'b0;
      frame_event_q <= 2'd0;
      stray_event_q <= 1'b0;
      slot_event_q  <= 1'b0;
    end else begin
      noset_event_q <= opens && !has_set;
      frame_event_q <= 2'(drop_open) + 2'(drop_single) + 2'(drop_running);
      stray_event_q <= taken && !smp_first_q && !open_q;
      slot_event_q  <= taken && !smp_first_q && smp_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      noset_count_q <= 16'd0;
      frame_count_q <= 16'd0;
      stray_count_q <= 16'd0;
      slot_count_q  <= 16'd0;
    end else begin
      noset_count_q <= noset_count_q + {15'd0, noset_event_q && noset_count_q != 16'hFFFF};
      frame_count_q <= frame_sum[15:0] | {16{frame_sum[16]}};
      stray_count_q <= stray_count_q + {15'd0, stray_event_q && stray_count_q != 16'hFFFF};
      slot_count_q  <= slot_count_q + {15'd0, slot_event_q && slot_count_q != 16'hFFFF};
    end
  end

  assign smp_ready    = smp_ready_q;
  assign set_swap     = set_swap_q;
  assign rd_valid     = rd_valid_q;
  assign rd_addr      = rd_addr_q;
  assign rd_set       = rd_set_q;
  assign lane_valid   = bcast_group_valid_q;
  assign lane_first   = bcast_group_first_q;
  assign lane_end     = bcast_group_end_q;
  assign lane_s       = bcast_group_s_q;
  assign lane_sample  = bcast_group_sample_q;
  assign zout_valid   = zout_valid_q;
  assign zout_subband = zout_subband_q;
  assign zout_kcode   = zout_kcode_q;
  assign zout_p       = zout_p_q;
  assign zout_t       = zout_t_q;
  assign tail_valid   = tail_q || complete;
  assign tail_subband = tail_subband_q;

  // the weight read of the next cycle, for the weight memories' clock enables
  assign rd_valid_next = use_sample;
  assign rd_set_next   = use_sample ? read_set : rd_set_q;
  assign cnt_noset    = noset_count_q;
  assign cnt_frame    = frame_count_q;
  assign cnt_stray    = stray_count_q;
  assign cnt_slot     = slot_count_q;

endmodule
