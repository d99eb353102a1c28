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
  logic [23:0] bcast_weight_q;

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

  logic        combine_valid_q;
  logic        combine_beam_q;
  logic        combine_first_q;
  logic        combine_end_q;
  logic [3:0]  combine_s_q;
  logic [20:0] combine_i_sum_q;
  logic [20:0] combine_i_carry_q;
  logic [20:0] combine_q_sum_q;
  logic [20:0] combine_q_carry_q;

  logic        prod_valid_q;
  logic        prod_beam_q;
  logic        prod_keep_q;
  logic [14:0] prod_bias_q;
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

  logic        shift_valid_q;
  logic        shift_beam_q;
  logic [26:0] shift_i_q;
  logic [26:0] shift_q_q;

  logic [11:0] z0_i_q;
  logic [11:0] z0_q_q;
  logic [11:0] z1_i_q;
  logic [11:0] z1_q_q;

  logic [15:0] beam_weight;
  logic [41:0] tree_ii;
  logic [41:0] tree_qq;
  logic [41:0] tree_iq;
  logic [41:0] tree_qi;
  logic [41:0] merged_i;
  logic [41:0] merged_q;
  logic [26:0] base_i;
  logic [26:0] base_q;
  logic [11:0] round_i;
  logic [11:0] round_q;

  // radix-4 digits of a weight byte: {neg, two, one} for each of four digits
  function automatic logic [11:0] booth(input logic [7:0] b);
    logic [11:0] digits;
    logic [2:0]  bits;
    for (int k = 0; k < 4; k++) begin
      bits = {b[2*k+1], b[2*k], (k == 0) ? 1'b0 : b[2*k-1]};
      digits[3*k]   = bits[1] ^ bits[0];
      digits[3*k+1] = (bits == 3'b011) || (bits == 3'b100);
      digits[3*k+2] = bits[2] && !(bits[1] && bits[0]);
    end
    return digits;
  endfunction

  // a 12x8 signed product as a carry-save pair, modulo 2^21
  function automatic logic [41:0] product_tree(input logic [11:0] a, input logic [11:0] digits);
    logic [4:0][20:0] row;
    logic [12:0] pick;
    logic one, two, neg;
    logic [20:0] s0, c0, s1, c1, s2, c2;
    // sign extension of the four rows folded into one constant, -(2^12 + 2^14 + 2^16 + 2^18)
    row = '0;
    row[4] = 21'h1AB000;
    for (int k = 0; k < 4; k++) begin
      one = digits[3*k];
      two = digits[3*k+1];
      neg = digits[3*k+2];
      pick[0] = one & a[0];
      for (int i = 1; i < 12; i++) begin
        pick[i] = (one & a[i]) | (two & a[i-1]);
      end
      pick[12] = (one | two) & a[11];
      pick = pick ^ {13{neg}};
      for (int i = 0; i < 12; i++) begin
        row[k][2*k+i] = pick[i];
      end
      row[k][2*k+12] = ~pick[12];
      row[4][2*k] = neg;
    end

    s0 = row[0] ^ row[1] ^ row[2];
    c0 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    s1 = s0 ^ c0 ^ row[3];
    c1 = ((s0 & c0) | (s0 & row[3]) | (c0 & row[3])) << 1;
    s2 = s1 ^ c1 ^ row[4];
    c2 = ((s1 & c1) | (s1 & row[4]) | (c1 & row[4])) << 1;
    return {c2, s2};
  endfunction

  // four addends to a carry-save pair; plus sets the spare carry bits, adding 2 in all
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c,
                                           input logic [20:0] d, input logic plus);
    logic [20:0] s0, c0, s1, c1;
    s0 = a ^ b ^ c;
    c0 = {((a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0])), plus};
    s1 = s0 ^ c0 ^ d;
    c1 = {((s0[19:0] & c0[19:0]) | (s0[19:0] & d[19:0]) | (c0[19:0] & d[19:0])), plus};
    return {c1, s1};
  endfunction

  function automatic logic [11:0] saturate(input logic [26:0] value);
    if (value[26:11] == {16{value[26]}}) begin
      return value[11:0];
    end
    return value[26] ? 12'h800 : 12'h7FF;
  endfunction

  // clock gate
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= !(in_valid || bcast_valid_q || pp_valid_q || combine_valid_q || (prod_valid_q && prod_end_q)
                   || done_valid_q);
    end
  end

  nie_clock_gate u_gate (
    .clk     (clk),
    .en      (!stall_q || in_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // operands, beam 0 then beam 1
  // The weight is recoded to radix-4 digits on its way into the operand register, where the hop has slack,
  // so that the partial-product stage needs three compressor levels instead of four.
  always_ff @(posedge gclk) begin
    if (rst) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= in_valid || (bcast_valid_q && !bcast_beam_q);
    end
  end

  assign beam_weight = in_valid ? in_weight[15:0] : in_weight[31:16];

  always_ff @(posedge gclk) begin
    bcast_beam_q   <= !in_valid;
    bcast_weight_q <= {booth(beam_weight[15:8]), booth(beam_weight[7:0])};
    if (in_valid) begin
      bcast_first_q  <= in_first;
      bcast_end_q    <= in_end;
      bcast_s_q      <= in_s;
      bcast_sample_q <= in_sample;
    end
  end

  // partial products to carry-save
  assign tree_ii = product_tree(bcast_sample_q[11:0], bcast_weight_q[11:0]);
  assign tree_qq = product_tree(bcast_sample_q[23:12], bcast_weight_q[23:12]);
  assign tree_iq = product_tree(bcast_sample_q[11:0], bcast_weight_q[23:12]);
  assign tree_qi = product_tree(bcast_sample_q[23:12], bcast_weight_q[11:0]);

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

  // complex combine to carry-save, real = ii - qq, imaginary = iq + qi
  assign merged_i = compress(pp_ii_sum_q, pp_ii_carry_q, ~pp_qq_sum_q, ~pp_qq_carry_q, 1'b1);
  assign merged_q = compress(pp_iq_sum_q, pp_iq_carry_q, pp_qi_sum_q, pp_qi_carry_q, 1'b0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      combine_valid_q <= 1'b0;
    end else begin
      combine_valid_q <= pp_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    combine_beam_q    <= pp_beam_q;
    combine_first_q   <= pp_first_q;
    combine_end_q     <= pp_end_q;
    combine_s_q       <= pp_s_q;
    combine_i_sum_q   <= merged_i[20:0];
    combine_i_carry_q <= merged_i[41:21];
    combine_q_sum_q   <= merged_q[20:0];
    combine_q_carry_q <= merged_q[41:21];
  end

  // carry-propagate; the rounding term rides with antenna 0
  always_ff @(posedge gclk) begin
    if (rst) begin
      prod_valid_q <= 1'b0;
    end else begin
      prod_valid_q <= combine_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    prod_beam_q <= combine_beam_q;
    prod_keep_q <= !combine_first_q;
    prod_bias_q <= (combine_first_q && combine_s_q != 4'd0) ? 15'd1 << (combine_s_q - 4'd1) : 15'd0;
    prod_end_q  <= combine_end_q;
    prod_s_q    <= combine_s_q;
    prod_i_q    <= combine_i_sum_q + combine_i_carry_q;
    prod_q_q    <= combine_q_sum_q + combine_q_carry_q;
  end

  // accumulate; the two beams swap places every sample cycle
  assign base_i = (acc0_i_q & {27{prod_keep_q}}) | {12'd0, prod_bias_q};
  assign base_q = (acc0_q_q & {27{prod_keep_q}}) | {12'd0, prod_bias_q};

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

  // shift by s, then saturate into z
  always_ff @(posedge gclk) begin
    if (rst) begin
      shift_valid_q <= 1'b0;
    end else begin
      shift_valid_q <= done_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    shift_beam_q <= done_beam_q;
    shift_i_q    <= $signed(acc1_i_q) >>> done_s_q;
    shift_q_q    <= $signed(acc1_q_q) >>> done_s_q;
  end

  assign round_i = saturate(shift_i_q);
  assign round_q = saturate(shift_q_q);

  always_ff @(posedge gclk) begin
    if (shift_valid_q && !shift_beam_q) begin
      z0_i_q <= round_i;
      z0_q_q <= round_q;
    end
    if (shift_valid_q && shift_beam_q) begin
      z1_i_q <= round_i;
      z1_q_q <= round_q;
    end
  end

  assign z = {z1_q_q, z1_i_q, z0_q_q, z0_i_q};

endmodule
