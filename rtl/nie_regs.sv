module nie_regs #(
  parameter int BEAMS = 16
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         clk,
  input  logic         rst,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic [3:0]   cfg_s,
  output logic [2:0]   cfg_kcode,
  output logic [3:0]   cfg_p,
  output logic [3:0]   cfg_t,
  output logic         counter_clear,

  input  logic         mem_ready,
  input  logic         set_active,
  input  logic         active_set,
  input  logic         set_waiting,
  input  logic         readout_active,

  input  logic [15:0]  cnt_noset,
  input  logic [15:0]  cnt_frame,
  input  logic [15:0]  cnt_stray,
  input  logic [15:0]  cnt_slot,
  input  logic [15:0]  cnt_short,
  input  logic [15:0]  cnt_long,
  input  logic [15:0]  cnt_outlier,
  input  logic [15:0]  cnt_update,
  input  logic [447:0] medians
);

  logic         req_in_q;
  logic         write_in_q;
  logic [13:0]  addr_in_q;
  logic [14:0]  wdata_in_q;
  logic         req_level_q;
  logic         held_write_q;
  logic [13:0]  held_addr_q;
  logic [14:0]  held_wdata_q;
  logic         cfg_ack_q;
  logic [31:0]  cfg_rdata_q;
  logic         ack_seen;

  logic         req_seen;
  logic         ack_level_q;
  logic [31:0]  rdata_hold_q;
  logic [3:0]   s_q;
  logic [2:0]   kcode_q;
  logic [3:0]   p_q;
  logic [3:0]   t_q;

  logic         execute;
  logic [31:0]  read_word;

  // cfg_clk side; only the CONFIG fields of the write data are kept
  always_ff @(posedge cfg_clk) begin
    req_in_q   <= cfg_req;
    write_in_q <= cfg_write;
    addr_in_q  <= cfg_addr[15:2];
    wdata_in_q <= {cfg_wdata[15:8], cfg_wdata[6:0]};
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_level_q <= 1'b0;
      cfg_ack_q   <= 1'b0;
    end else begin
      if (req_in_q && !req_level_q && !cfg_ack_q && !ack_seen) begin
        req_level_q <= 1'b1;
      end else if (req_level_q && cfg_ack_q && !req_in_q) begin
        req_level_q <= 1'b0;
      end
      if (req_level_q && ack_seen) begin
        cfg_ack_q <= 1'b1;
      end else if (!req_level_q && !ack_seen) begin
        cfg_ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (req_in_q && !req_level_q && !cfg_ack_q && !ack_seen) begin
      held_write_q <= write_in_q;
      held_addr_q  <= addr_in_q;
      held_wdata_q <= wdata_in_q;
    end
    if (req_level_q && ack_seen && !cfg_ack_q) begin
      cfg_rdata_q  <= rdata_hold_q;
    end
  end

  nie_sync #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level_q),
    .q   (ack_seen)
  );

  // core_clk side
  nie_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_level_q),
    .q   (req_seen)
  );

  // Nothing executes in reset, or the read-data hold register would take the cleared registers. A request that is
  // pending when the reset starts executes after it.
  assign execute = req_seen && !ack_level_q && !rst;

  // The acknowledge level has no reset: it stays high through a core reset for as long as the synchronized request
  // does, so a request that executed before the reset is not executed again after it, and the read-data hold register
  // is not loaded while the cfg side may copy it. The level falls once the request has, in reset or not.
  always_ff @(posedge clk) begin
    if (execute) begin
      ack_level_q <= 1'b1;
    end else if (!req_seen) begin
      ack_level_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_q     <= 4'd8;
      kcode_q <= 3'd3;
      p_q     <= 4'd4;
      t_q     <= 4'd4;
    end else if (execute && held_write_q && held_addr_q == 14'd1) begin
      s_q     <= held_wdata_q[3:0];
      kcode_q <= held_wdata_q[6:4];
      p_q     <= (held_wdata_q[10:7] == 4'd0) ? 4'd1 : held_wdata_q[10:7];
      t_q     <= held_wdata_q[14:11];
    end
  end

  assign counter_clear = execute && held_write_q && held_addr_q == 14'd3 && held_wdata_q[0];

  // read data
  always_comb begin
    read_word = 32'd0;
    case (held_addr_q)
      14'd0:  read_word = {16'h4E49, 8'(BEAMS), 8'h01};
      14'd1:  read_word = {16'd0, t_q, p_q, 1'b0, kcode_q, s_q};
      14'd2:  read_word = {27'd0, readout_active, set_waiting, active_set, set_active, mem_ready};
      14'd4:  read_word = {16'd0, cnt_noset};
      14'd5:  read_word = {16'd0, cnt_frame};
      14'd6:  read_word = {16'd0, cnt_stray};
      14'd7:  read_word = {16'd0, cnt_slot};
      14'd8:  read_word = {16'd0, cnt_short};
      14'd9:  read_word = {16'd0, cnt_long};
      14'd10: read_word = {16'd0, cnt_outlier};
      14'd11: read_word = {16'd0, cnt_update};
      default: begin
        if (held_addr_q[13:4] == 10'd1) begin
          read_word = {4'd0, medians[28*held_addr_q[3:0] +: 28]};
        end
      end
    endcase
  end

  // kept through a core reset, so a read that completes across it returns its data
  always_ff @(posedge clk) begin
    if (execute && !held_write_q) begin
      rdata_hold_q <= read_word;
    end
  end

  assign cfg_ack   = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;
  assign cfg_s     = s_q;
  assign cfg_kcode = kcode_q;
  assign cfg_p     = p_q;
  assign cfg_t     = t_q;

endmodule
