module nie_energy #(
  parameter int BEAMS = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                zout_valid,
  input  logic [BEAMS*24-1:0] zout_data,

  output logic [27:0]         energy,
  output logic                energy_valid
);

  localparam int BEAM_BITS = $clog2(BEAMS);

  // one beam a cycle
  logic                 started_q;
  logic                 run_q;
  logic [BEAM_BITS-1:0] beam_q;
  logic                 start;

  assign start = zout_valid & ~started_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      started_q <= zout_valid;
      if (start) begin
        run_q <= 1'b1;
      end else if (run_q && beam_q == BEAM_BITS'(BEAMS - 1)) begin
        run_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beam_q <= '0;
    end else if (run_q) begin
      beam_q <= beam_q + 1'b1;
    end
  end

  // operand register
  logic [23:0] operand_q;
  logic        valid_1_q;
  logic        first_1_q;
  logic        last_1_q;

  always_ff @(posedge clk) begin
    if (run_q) begin
      operand_q <= zout_data[24*beam_q +: 24];
    end
    first_1_q <= beam_q == '0;
    last_1_q <= beam_q == BEAM_BITS'(BEAMS - 1);
  end

  // squares to carry-save
  logic [23:0] square_sum_q [2];
  logic [23:0] square_carry_q [2];
  logic        valid_2_q;
  logic        first_2_q;
  logic        last_2_q;

  for (genvar part = 0; part < 2; part++) begin : g_square
    nie_booth_mul #(
      .WIDTH (24),
      .SQUARE(1'b1)
    ) u_square (
      .clk  (clk),
      .a    (operand_q[12*part +: 12]),
      .b    (operand_q[12*part +: 12]),
      .sum  (square_sum_q[part]),
      .carry(square_carry_q[part])
    );
  end

  always_ff @(posedge clk) begin
    first_2_q <= first_1_q;
    last_2_q <= last_1_q;
  end

  // beam energy
  logic [23:0] merge_sum;
  logic [23:0] merge_carry;
  logic [23:0] final_sum;
  logic [23:0] final_carry;
  logic [23:0] beam_energy_q;
  logic        valid_3_q;
  logic        first_3_q;
  logic        last_3_q;

  assign merge_sum = square_sum_q[0] ^ square_carry_q[0] ^ square_sum_q[1];
  assign merge_carry = ((square_sum_q[0] & square_carry_q[0]) | (square_sum_q[0] & square_sum_q[1]) |
                        (square_carry_q[0] & square_sum_q[1])) << 1;
  assign final_sum = merge_sum ^ merge_carry ^ square_carry_q[1];
  assign final_carry = ((merge_sum & merge_carry) | (merge_sum & square_carry_q[1]) |
                        (merge_carry & square_carry_q[1])) << 1;

  always_ff @(posedge clk) begin
    beam_energy_q <= final_sum + final_carry;
    first_3_q <= first_2_q;
    last_3_q <= last_2_q;
  end

  // accumulate
  logic [27:0] total_q;
  logic        total_valid_q;

  always_ff @(posedge clk) begin
    if (valid_3_q) begin
      total_q <= (first_3_q ? 28'd0 : total_q) + 28'(beam_energy_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      total_valid_q <= 1'b0;
    end else begin
      valid_1_q <= run_q;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      total_valid_q <= valid_3_q & last_3_q;
    end
  end

  assign energy = total_q;
  assign energy_valid = total_valid_q;

endmodule
