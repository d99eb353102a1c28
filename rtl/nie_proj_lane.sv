module nie_proj_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_end,
  input  logic [3:0]  in_s,
  input  logic [23:0] in_sample,
  input  logic [31:0] in_weight,

  output logic [47:0] z
);

  logic        stall_q;
  logic        gclk;

  logic        bcast_valid_q;
  logic        bcast_beam_q;
  logic        bcast_first_q;
  logic        bcast_end_q;
  logic [3:0]  bcast_s_q;
  logic [23:0] bcast_sample_q;
  logic [15:0] bcast_weight_q;

  logic        pp_valid_q;
  logic        pp_beam_q;
  logic        pp_first_q;
  logic        pp_end_q;
  logic [3:0]  pp_s_q;
  logic [20:0] pp_ii_sum_q;
  logic [20:0] pp_ii_carry_q;
  logic [20:0] pp_qq_sum_q;
  logic [20:0] pp_qq_carry_q;
  logic [20:0] pp_iq_sum_q;
  logic [20:0] pp_iq_carry_q;
  logic [20:0] pp_qi_sum_q;
  logic [20:0] pp_qi_carry_q;

  logic        prod_valid_q;
  logic        prod_beam_q;
  logic        prod_first_q;
  logic        prod_end_q;
  logic [3:0]  prod_s_q;
  logic [20:0] prod_i_q;
  logic [20:0] prod_q_q;

  logic [26:0] acc0_i_q;
  logic [26:0] acc0_q_q;
  logic [26:0] acc1_i_q;
  logic [26:0] acc1_q_q;
  logic        done_valid_q;
  logic        done_beam_q;
  logic [3:0]  done_s_q;

  logic [11:0] z0_i_q;
  logic [11:0] z0_q_q;
  logic [11:0] z1_i_q;
  logic [11:0] z1_q_q;

  logic [41:0] tree_ii;
  logic [41:0] tree_qq;
  logic [41:0] tree_iq;
  logic [41:0] tree_qi;
  logic [26:0] bias;
  logic [26:0] base_i;
  logic [26:0] base_q;
  logic [11:0] round_i;
  logic [11:0] round_q;

  // a 12x8 signed product as a carry-save pair, modulo 2^21
  function automatic logic [41:0] product_tree(input logic [11:0] a, input logic [7:0] b);
    logic [8:0][20:0] row;
    logic [20:0] s0, c0, s1, c1, s2, c2, s3, c3, s4, c4, s5, c5, s6, c6;
    row = '0;
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 11; i++) begin
        row[j][i+j] = a[i] & b[j];
      end
      row[j][11+j] = ~(a[11] & b[j]);
    end
    for (int i = 0; i < 11; i++) begin
      row[7][i+7] = ~(a[i] & b[7]);
    end
    row[7][18] = a[11] & b[7];
    // Baugh-Wooley correction: -2^19 + 2^11 + 2^7
    row[8] = 21'h180880;

    s0 = row[0] ^ row[1] ^ row[2];
    c0 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    s1 = row[3] ^ row[4] ^ row[5];
    c1 = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    s2 = row[6] ^ row[7] ^ row[8];
    c2 = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;

    s3 = s0 ^ c0 ^ s1;
    c3 = ((s0 & c0) | (s0 & s1) | (c0 & s1)) << 1;
    s4 = c1 ^ s2 ^ c2;
    c4 = ((c1 & s2) | (c1 & c2) | (s2 & c2)) << 1;

    s5 = s3 ^ c3 ^ s4;
    c5 = ((s3 & c3) | (s3 & s4) | (c3 & s4)) << 1;

    s6 = s5 ^ c5 ^ c4;
    c6 = ((s5 & c5) | (s5 & c4) | (c5 & c4)) << 1;
    return {c6, s6};
  endfunction

  // round, shift and saturate to 12 bits
  function automatic logic [11:0] saturate(input logic [26:0] acc, input logic [3:0] s);
    logic [26:0] shifted;
    shifted = $signed(acc) >>> s;
    if (shifted[26:11] == {16{shifted[26]}}) begin
      return shifted[11:0];
    end
    return shifted[26] ? 12'h800 : 12'h7FF;
  endfunction

  // clock gate
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= !(in_valid || bcast_valid_q || pp_valid_q || (prod_valid_q && prod_end_q));
    end
  end

  nie_clock_gate u_gate (
    .clk     (clk),
    .en      (!stall_q || in_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // operands, beam 0 then beam 1
  always_ff @(posedge gclk) begin
    if (rst) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= in_valid || (bcast_valid_q && !bcast_beam_q);
    end
  end

  always_ff @(posedge gclk) begin
    bcast_beam_q   <= !in_valid;
    bcast_weight_q <= in_valid ? in_weight[15:0] : in_weight[31:16];
    if (in_valid) begin
      bcast_first_q  <= in_first;
      bcast_end_q    <= in_end;
      bcast_s_q      <= in_s;
      bcast_sample_q <= in_sample;
    end
  end

  // partial products to carry-save
  assign tree_ii = product_tree(bcast_sample_q[11:0], bcast_weight_q[7:0]);
  assign tree_qq = product_tree(bcast_sample_q[23:12], bcast_weight_q[15:8]);
  assign tree_iq = product_tree(bcast_sample_q[11:0], bcast_weight_q[15:8]);
  assign tree_qi = product_tree(bcast_sample_q[23:12], bcast_weight_q[7:0]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      pp_valid_q <= 1'b0;
    end else begin
      pp_valid_q <= bcast_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    pp_beam_q     <= bcast_beam_q;
    pp_first_q    <= bcast_first_q;
    pp_end_q      <= bcast_end_q;
    pp_s_q        <= bcast_s_q;
    pp_ii_sum_q   <= tree_ii[20:0];
    pp_ii_carry_q <= tree_ii[41:21];
    pp_qq_sum_q   <= tree_qq[20:0];
    pp_qq_carry_q <= tree_qq[41:21];
    pp_iq_sum_q   <= tree_iq[20:0];
    pp_iq_carry_q <= tree_iq[41:21];
    pp_qi_sum_q   <= tree_qi[20:0];
    pp_qi_carry_q <= tree_qi[41:21];
  end

  // carry-propagate and complex combine
  always_ff @(posedge gclk) begin
    if (rst) begin
      prod_valid_q <= 1'b0;
    end else begin
      prod_valid_q <= pp_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    prod_beam_q  <= pp_beam_q;
    prod_first_q <= pp_first_q;
    prod_end_q   <= pp_end_q;
    prod_s_q     <= pp_s_q;
    prod_i_q     <= pp_ii_sum_q + pp_ii_carry_q - pp_qq_sum_q - pp_qq_carry_q;
    prod_q_q     <= pp_iq_sum_q + pp_iq_carry_q + pp_qi_sum_q + pp_qi_carry_q;
  end

  // accumulate; the two beams swap places every sample cycle
  assign bias   = (prod_s_q == 4'd0) ? 27'd0 : 27'd1 << (prod_s_q - 4'd1);
  assign base_i = prod_first_q ? bias : acc0_i_q;
  assign base_q = prod_first_q ? bias : acc0_q_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= prod_valid_q && prod_end_q;
    end
  end

  always_ff @(posedge gclk) begin
    done_beam_q <= prod_beam_q;
    done_s_q    <= prod_s_q;
    if (prod_valid_q) begin
      acc0_i_q <= acc1_i_q;
      acc0_q_q <= acc1_q_q;
      acc1_i_q <= base_i + {{6{prod_i_q[20]}}, prod_i_q};
      acc1_q_q <= base_q + {{6{prod_q_q[20]}}, prod_q_q};
    end
  end

  // z of the finished tone
  assign round_i = saturate(acc1_i_q, done_s_q);
  assign round_q = saturate(acc1_q_q, done_s_q);

  always_ff @(posedge gclk) begin
    if (done_valid_q && !done_beam_q) begin
      z0_i_q <= round_i;
      z0_q_q <= round_q;
    end
    if (done_valid_q && done_beam_q) begin
      z1_i_q <= round_i;
      z1_q_q <= round_q;
    end
  end

  assign z = {z1_q_q, z1_i_q, z0_q_q, z0_i_q};

endmodule
