module nie_top #(
  parameter int BEAMS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,
  input  logic [3:0]   smp_subband,
  input  logic         smp_first,
  input  logic         smp_last,
  input  logic         smp_slot,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [127:0] wgt_data,
  input  logic         wgt_last,

  input  logic         rdo_req_valid,
  output logic         rdo_req_ready,
  input  logic [3:0]   rdo_req_subband,
  output logic         rdo_valid,
  output logic         rdo_last,
  output logic [7:0]   rdo_index,
  output logic [23:0]  rdo_i,
  output logic [23:0]  rdo_q,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int LANES = BEAMS / 2;
  localparam int LOWER = (LANES + 1) / 2;

  logic                  core_rst_seen;
  logic                  cfg_rst_seen;
  logic                  rst;
  logic                  cfg_rst;
  logic                  counter_clear;

  logic                  mem_ready;
  logic [3:0]            cfg_s;
  logic [2:0]            cfg_kcode;
  logic [3:0]            cfg_p;
  logic [3:0]            cfg_t;

  logic                  set_active;
  logic                  active_set;
  logic                  idle_set;
  logic                  set_waiting;
  logic                  set_ripe;
  logic                  set_swap;
  logic                  rd_valid;
  logic [5:0]            rd_addr;
  logic                  rd_set;
  logic                  rd_valid_next;
  logic                  rd_set_next;

  logic [1:0]            lane_valid;
  logic [1:0]            lane_first;
  logic [1:0]            lane_end;
  logic [7:0]            lane_s;
  logic [47:0]           lane_sample;
  logic [16*BEAMS-1:0]   lane_weight;

  logic                  zout_valid;
  logic [BEAMS*24-1:0]   zout_data;
  logic [3:0]            zout_subband;
  logic [2:0]            zout_kcode;
  logic [3:0]            zout_p;
  logic [3:0]            zout_t;
  logic                  zout_release;
  logic                  tail_valid;
  logic [3:0]            tail_subband;

  logic [27:0]           energy;
  logic                  energy_valid;
  logic [1:0]            copy_ready;
  logic [1:0]            copy_take;
  logic                  zout_done;
  logic                  lane0_tone_busy;
  logic [3:0]            lane0_tone_subband;
  logic [1:0]            lane_cleared;
  logic [95:0]           lane_rd_data;
  logic [1:0]            lane_claim;
  logic [1:0]            lane_read;
  logic [10:0]           lane_word;
  logic [3:0]            lane_bank_next;
  logic [1:0]            lane_hold;

  logic [16*28-1:0]      medians;
  logic                  readout_active;
  logic [15:0]           cnt_noset;
  logic [15:0]           cnt_frame;
  logic [15:0]           cnt_stray;
  logic [15:0]           cnt_slot;
  logic [15:0]           cnt_short;
  logic [15:0]           cnt_long;
  logic [15:0]           cnt_outlier;
  logic [15:0]           cnt_update;

  // resets
  nie_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_seen)
  );

  nie_sync #(.WIDTH(1)) u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_seen)
  );

  assign rst     = !core_rst_seen;
  assign cfg_rst = !cfg_rst_seen;

  // front half
  nie_front_end u_front (
    .clk          (core_clk),
    .rst          (rst),
    .counter_clear (counter_clear),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_subband  (smp_subband),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_slot     (smp_slot),
    .mem_ready    (mem_ready),
    .cfg_s        (cfg_s),
    .cfg_kcode    (cfg_kcode),
    .cfg_p        (cfg_p),
    .cfg_t        (cfg_t),
    .set_active   (set_active),
    .active_set   (active_set),
    .idle_set     (idle_set),
    .set_ripe     (set_ripe),
    .set_swap     (set_swap),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_set       (rd_set),
    .rd_valid_next(rd_valid_next),
    .rd_set_next  (rd_set_next),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_end     (lane_end),
    .lane_s       (lane_s),
    .lane_sample  (lane_sample),
    .zout_valid   (zout_valid),
    .zout_subband (zout_subband),
    .zout_kcode   (zout_kcode),
    .zout_p       (zout_p),
    .zout_t       (zout_t),
    .zout_release (zout_release),
    .tail_valid   (tail_valid),
    .tail_subband (tail_subband),
    .cnt_noset    (cnt_noset),
    .cnt_frame    (cnt_frame),
    .cnt_stray    (cnt_stray),
    .cnt_slot     (cnt_slot)
  );

  nie_weight_store #(.BEAMS(BEAMS)) u_wgt (
    .clk         (core_clk),
    .rst         (rst),
    .counter_clear (counter_clear),
    .scan_en     (scan_en),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_data    (wgt_data),
    .wgt_last    (wgt_last),
    .mem_ready   (mem_ready),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_set      (rd_set),
    .rd_valid_next(rd_valid_next),
    .rd_set_next (rd_set_next),
    .set_swap    (set_swap),
    .set_active  (set_active),
    .active_set  (active_set),
    .idle_set    (idle_set),
    .set_waiting (set_waiting),
    .set_ripe    (set_ripe),
    .lane_weight (lane_weight),
    .cnt_short   (cnt_short),
    .cnt_long    (cnt_long)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_proj
    localparam int GROUP = (l < LOWER) ? 0 : 1;

    nie_proj_lane u_proj (
      .clk       (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[GROUP]),
      .in_first  (lane_first[GROUP]),
      .in_end    (lane_end[GROUP]),
      .in_s      (lane_s[4*GROUP +: 4]),
      .in_sample (lane_sample[24*GROUP +: 24]),
      .in_weight (lane_weight[32*l +: 32]),
      .z         (zout_data[48*l +: 48])
    );
  end

  nie_regs #(.BEAMS(BEAMS)) u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .clk            (core_clk),
    .rst            (rst),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_s          (cfg_s),
    .cfg_kcode      (cfg_kcode),
    .cfg_p          (cfg_p),
    .cfg_t          (cfg_t),
    .counter_clear  (counter_clear),
    .mem_ready      (mem_ready),
    .set_active     (set_active),
    .active_set     (active_set),
    .set_waiting    (set_waiting),
    .readout_active (readout_active),
    .cnt_noset      (cnt_noset),
    .cnt_frame      (cnt_frame),
    .cnt_stray      (cnt_stray),
    .cnt_slot       (cnt_slot),
    .cnt_short      (cnt_short),
    .cnt_long       (cnt_long),
    .cnt_outlier    (cnt_outlier),
    .cnt_update     (cnt_update),
    .medians        (medians)
  );

  nie_pass u_pass (
    .clk       (core_clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // covariance half
  nie_energy #(.BEAMS(BEAMS)) u_energy (
    .clk          (core_clk),
    .rst          (rst),
    .zout_valid   (zout_valid),
    .zout_data    (zout_data),
    .energy       (energy),
    .energy_valid (energy_valid)
  );

  nie_median u_median (
    .clk          (core_clk),
    .rst          (rst),
    .counter_clear (counter_clear),
    .zout_valid   (zout_valid),
    .zout_subband (zout_subband),
    .zout_p       (zout_p),
    .zout_t       (zout_t),
    .zout_release (zout_release),
    .energy       (energy),
    .energy_valid (energy_valid),
    .copy_ready   (copy_ready),
    .copy_take    (copy_take),
    .zout_done    (zout_done),
    .medians      (medians),
    .cnt_outlier  (cnt_outlier),
    .cnt_update   (cnt_update)
  );

  nie_update_lane #(.BEAMS(BEAMS), .LANE(0)) u_upd0 (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .zout_data    (zout_data),
    .zout_subband (zout_subband),
    .zout_kcode   (zout_kcode),
    .copy_ready   (copy_ready[0]),
    .copy_take    (copy_take[0]),
    .hold         (lane_hold[0]),
    .rdo_claim    (lane_claim[0]),
    .rdo_read     (lane_read[0]),
    .rdo_word     (lane_word),
    .rdo_bank_next(lane_bank_next),
    .rd_data      (lane_rd_data[47:0]),
    .tone_busy    (lane0_tone_busy),
    .tone_subband (lane0_tone_subband),
    .cleared      (lane_cleared[0])
  );

  nie_update_lane #(.BEAMS(BEAMS), .LANE(1)) u_upd1 (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .zout_data    (zout_data),
    .zout_subband (zout_subband),
    .zout_kcode   (zout_kcode),
    .copy_ready   (copy_ready[1]),
    .copy_take    (copy_take[1]),
    .hold         (lane_hold[1]),
    .rdo_claim    (lane_claim[1]),
    .rdo_read     (lane_read[1]),
    .rdo_word     (lane_word),
    .rdo_bank_next(lane_bank_next),
    .rd_data      (lane_rd_data[95:48]),
    .tone_busy    (),
    .tone_subband (),
    .cleared      (lane_cleared[1])
  );

  nie_readout #(.BEAMS(BEAMS)) u_rdo (
    .clk               (core_clk),
    .rst               (rst),
    .rdo_req_valid     (rdo_req_valid),
    .rdo_req_subband   (rdo_req_subband),
    .rdo_req_ready     (rdo_req_ready),
    .rdo_valid         (rdo_valid),
    .rdo_last          (rdo_last),
    .rdo_index         (rdo_index),
    .rdo_i             (rdo_i),
    .rdo_q             (rdo_q),
    .tail_valid        (tail_valid),
    .tail_subband      (tail_subband),
    .zout_valid        (zout_valid),
    .zout_subband      (zout_subband),
    .zout_done         (zout_done),
    .lane0_tone_busy   (lane0_tone_busy),
    .lane0_tone_subband(lane0_tone_subband),
    .lane_cleared      (lane_cleared),
    .lane_rd_data      (lane_rd_data),
    .lane_claim        (lane_claim),
    .lane_read         (lane_read),
    .lane_word         (lane_word),
    .lane_bank_next    (lane_bank_next),
    .lane_hold         (lane_hold),
    .mem_ready         (mem_ready),
    .readout_active    (readout_active)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
