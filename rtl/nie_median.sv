module nie_median (
  input  logic          clk,
  input  logic          rst,
  input  logic          counter_clear,

  input  logic          zout_valid,
  input  logic [3:0]    zout_subband,
  input  logic [3:0]    zout_p,
  input  logic [3:0]    zout_t,
  output logic          zout_release,

  input  logic [27:0]   energy,
  input  logic          energy_valid,

  output logic [1:0]    copy_ready,
  input  logic [1:0]    copy_take,
  output logic          zout_done,

  output logic [16*28-1:0] medians,
  output logic [15:0]   cnt_outlier,
  output logic [15:0]   cnt_update
);

  logic [27:0] median_q [16];

  // median of the tone's subband
  logic [27:0] current_q;
  logic        valid_1_q;

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      current_q <= median_q[zout_subband];
    end
  end

  // outlier limit, step and direction
  logic [42:0] limit_wide;
  logic [27:0] step_raw;
  logic [27:0] limit_q;
  logic        limit_over_q;
  logic [27:0] step_q;
  logic        above_q;
  logic        below_q;
  logic        valid_2_q;

  assign limit_wide = {15'd0, current_q} << zout_t;
  assign step_raw = current_q >> zout_p;

  always_ff @(posedge clk) begin
    limit_q <= limit_wide[27:0];
    limit_over_q <= |limit_wide[42:28];
    step_q <= {step_raw[27:1], step_raw[0] | ~|step_raw};
    above_q <= energy > current_q;
    below_q <= energy < current_q;
  end

  // decision and median update
  logic        outlier;
  logic [27:0] median_next;

  assign outlier = ~limit_over_q & (energy > limit_q);

  // E is at most 2^27, so a step up from M < E stays below 2^28, and a step down from M > E cannot pass 0.
  // The clamps of the rule therefore never act and are not built.
  always_comb begin
    if (above_q) begin
      median_next = current_q + step_q;
    end else if (below_q) begin
      median_next = current_q - step_q;
    end else begin
      median_next = current_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 16; n++) begin
        median_q[n] <= '1;
      end
    end else if (valid_2_q) begin
      median_q[zout_subband] <= median_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
    end else begin
      valid_1_q <= energy_valid;
      valid_2_q <= valid_1_q;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      cnt_outlier <= '0;
      cnt_update <= '0;
    end else if (valid_2_q) begin
      if (outlier && cnt_outlier != 16'hffff) begin
        cnt_outlier <= cnt_outlier + 1'b1;
      end
      if (!outlier && cnt_update != 16'hffff) begin
        cnt_update <= cnt_update + 1'b1;
      end
    end
  end

  // z_out hand-over to the update lanes
  logic       decided_q;
  logic [1:0] pending_q;
  logic       release_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_q <= 1'b0;
      pending_q <= 2'b00;
      release_q <= 1'b0;
    end else begin
      if (!zout_valid) begin
        decided_q <= 1'b0;
        pending_q <= 2'b00;
      end else if (valid_2_q) begin
        decided_q <= 1'b1;
        pending_q <= {2{~outlier}};
      end else begin
        pending_q <= pending_q & ~copy_take;
      end
      release_q <= zout_valid & zout_done & ~release_q;
    end
  end

  assign zout_done = decided_q & ~|pending_q;
  assign zout_release = release_q;
  assign copy_ready = pending_q;

  for (genvar n = 0; n < 16; n++) begin : g_export
    assign medians[28*n +: 28] = median_q[n];
  end

endmodule
