module nie_update_lane #(
  parameter int BEAMS = 16,
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [BEAMS*24-1:0] zout_data,
  input  logic [3:0]          zout_subband,
  input  logic [2:0]          zout_kcode,
  input  logic                copy_ready,
  output logic                copy_take,
  input  logic                hold,

  input  logic                rdo_claim,
  input  logic                rdo_read,
  input  logic [10:0]         rdo_word,
  input  logic [3:0]          rdo_bank_next,
  output logic [47:0]         rd_data,

  output logic                tone_busy,
  output logic [3:0]          tone_subband,
  output logic                cleared
);

  function automatic int entry_row(input int entry);
    int rest;
    int row;
    rest = entry;
    row = 0;
    while (rest >= BEAMS - row) begin
      rest = rest - (BEAMS - row);
      row = row + 1;
    end
    return row;
  endfunction

  function automatic int entry_column(input int entry);
    int rest;
    int row;
    rest = entry;
    row = 0;
    while (rest >= BEAMS - row) begin
      rest = rest - (BEAMS - row);
      row = row + 1;
    end
    return row + rest;
  endfunction

  localparam int ENTRIES = BEAMS * (BEAMS + 1) / 2;
  localparam int HALF = (ENTRIES + 1) / 2;
  localparam int FIRST = LANE == 0 ? 0 : HALF;
  localparam int LAST = LANE == 0 ? HALF - 1 : ENTRIES - 1;
  localparam int RAMS = (16 * HALF + 127) / 128;
  localparam int BEAM_BITS = $clog2(BEAMS);
  localparam logic [BEAM_BITS-1:0] FIRST_ROW = BEAM_BITS'(entry_row(FIRST));
  localparam logic [BEAM_BITS-1:0] FIRST_COLUMN = BEAM_BITS'(entry_column(FIRST));
  localparam logic [BEAM_BITS-1:0] LAST_ROW = BEAM_BITS'(entry_row(LAST));
  localparam logic [BEAM_BITS-1:0] LAST_COLUMN = BEAM_BITS'(entry_column(LAST));

  logic gclk;
  logic gate_q;

  nie_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_q),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // tone hand-over and stall
  logic tone_q;
  logic stall_q;
  logic issue;
  logic last_entry;
  logic tone_next;

  logic [BEAM_BITS-1:0] row_q;
  logic [BEAM_BITS-1:0] column_q;
  logic [10:0]          word_q;
  logic [3:0]           subband_q;
  logic [2:0]           kcode_q;
  logic [BEAMS*24-1:0]  z_q;
  logic [10:0]          word_next;

  // A tone that becomes ready while the lane's clock is off is taken a cycle later, once the enable has opened.
  assign copy_take = ~tone_q & copy_ready & ~hold & gate_q;
  assign issue = ~stall_q;
  assign last_entry = row_q == LAST_ROW && column_q == LAST_COLUMN;
  assign tone_next = copy_take | (tone_q & ~(issue & last_entry));
  assign word_next = copy_take ? 11'(HALF * zout_subband) : issue ? word_q + 1'b1 : word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_q <= 1'b0;
      stall_q <= 1'b1;
    end else begin
      tone_q <= tone_next;
      stall_q <= rdo_claim | ~tone_next;
    end
  end

  // entry sequencer
  always_ff @(posedge gclk) begin
    word_q <= word_next;
    if (copy_take) begin
      row_q <= FIRST_ROW;
      column_q <= FIRST_COLUMN;
      subband_q <= zout_subband;
      kcode_q <= zout_kcode;
      z_q <= zout_data;
    end else if (issue) begin
      if (column_q == BEAM_BITS'(BEAMS - 1)) begin
        row_q <= row_q + 1'b1;
        column_q <= row_q + 1'b1;
      end else begin
        column_q <= column_q + 1'b1;
      end
    end
  end

  // read port, shared with the readout
  logic [10:0]     read_word;
  logic            read_any;
  logic [RAMS-1:0] read_enable;
  logic [RAMS-1:0] read_select_q;
  logic [47:0]     ram_rdata [RAMS];

  assign read_word = rdo_read ? rdo_word : word_q;
  assign read_any = rdo_read | issue;

  for (genvar k = 0; k < RAMS; k++) begin : g_read_enable
    assign read_enable[k] = read_any & (read_word[10:7] == 4'(k));
  end

  always_ff @(posedge gclk) begin
    if (read_any) begin
      read_select_q <= read_enable;
    end
  end

  always_comb begin
    rd_data = '0;
    for (int k = 0; k < RAMS; k++) begin
      rd_data = rd_data | (ram_rdata[k] & {48{read_select_q[k]}});
    end
  end

  // operand select
  logic [23:0] operand_row_q;
  logic [23:0] operand_column_q;
  logic [10:0] word_1_q;
  logic [2:0]  kcode_1_q;
  logic        valid_1_q;

  always_ff @(posedge gclk) begin
    operand_row_q <= z_q[24*row_q +: 24];
    operand_column_q <= z_q[24*column_q +: 24];
    word_1_q <= word_q;
    kcode_1_q <= kcode_q;
  end

  // products to carry-save, read data registered
  logic [11:0] row_i;
  logic [11:0] row_q_part;
  logic [11:0] column_i;
  logic [11:0] column_q_part;
  logic [24:0] product_sum_q [4];
  logic [24:0] product_carry_q [4];
  logic [47:0] read_data_q;
  logic [10:0] word_2_q;
  logic [2:0]  kcode_2_q;
  logic        valid_2_q;

  assign row_i = operand_row_q[11:0];
  assign row_q_part = operand_row_q[23:12];
  assign column_i = operand_column_q[11:0];
  assign column_q_part = operand_column_q[23:12];

  nie_booth_mul #(.WIDTH(25)) u_mul_ii (
    .clk  (gclk),
    .a    (row_i),
    .b    (column_i),
    .sum  (product_sum_q[0]),
    .carry(product_carry_q[0])
  );

  nie_booth_mul #(.WIDTH(25)) u_mul_qq (
    .clk  (gclk),
    .a    (row_q_part),
    .b    (column_q_part),
    .sum  (product_sum_q[1]),
    .carry(product_carry_q[1])
  );

  nie_booth_mul #(.WIDTH(25)) u_mul_qi (
    .clk  (gclk),
    .a    (row_q_part),
    .b    (column_i),
    .sum  (product_sum_q[2]),
    .carry(product_carry_q[2])
  );

  nie_booth_mul #(.WIDTH(25), .NEGATE(1'b1)) u_mul_iq (
    .clk  (gclk),
    .a    (row_i),
    .b    (column_q_part),
    .sum  (product_sum_q[3]),
    .carry(product_carry_q[3])
  );

  always_ff @(posedge gclk) begin
    read_data_q <= rd_data;
    word_2_q <= word_1_q;
    kcode_2_q <= kcode_1_q;
  end

  // carry-propagate to P
  function automatic logic [24:0] add_four(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c,
                                           input logic [24:0] d);
    logic [24:0] sum_1;
    logic [24:0] carry_1;
    logic [24:0] sum_2;
    logic [24:0] carry_2;
    sum_1 = a ^ b ^ c;
    carry_1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum_2 = sum_1 ^ carry_1 ^ d;
    carry_2 = ((sum_1 & carry_1) | (sum_1 & d) | (carry_1 & d)) << 1;
    return sum_2 + carry_2;
  endfunction

  logic [24:0] product_real_q;
  logic [24:0] product_imag_q;
  logic [47:0] record_3_q;
  logic [10:0] word_3_q;
  logic [2:0]  kcode_3_q;
  logic        valid_3_q;

  always_ff @(posedge gclk) begin
    product_real_q <= add_four(product_sum_q[0], product_carry_q[0], product_sum_q[1], product_carry_q[1]);
    product_imag_q <= add_four(product_sum_q[2], product_carry_q[2], product_sum_q[3], product_carry_q[3]);
    record_3_q <= read_data_q;
    word_3_q <= word_2_q;
    kcode_3_q <= kcode_2_q;
  end

  // D = P - R and the floor shift by k
  function automatic logic [24:0] scaled_step(input logic [24:0] product, input logic [23:0] record,
                                              input logic [2:0] kcode);
    logic signed [25:0] difference;
    logic signed [24:0] half;
    difference = $signed({product[24], product}) - $signed({{2{record[23]}}, record});
    half = difference[25:1];
    return half >>> kcode;
  endfunction

  logic [24:0] step_real_q;
  logic [24:0] step_imag_q;
  logic [47:0] record_4_q;
  logic [10:0] word_4_q;
  logic        valid_4_q;

  always_ff @(posedge gclk) begin
    step_real_q <= scaled_step(product_real_q, record_3_q[23:0], kcode_3_q);
    step_imag_q <= scaled_step(product_imag_q, record_3_q[47:24], kcode_3_q);
    record_4_q <= record_3_q;
    word_4_q <= word_3_q;
  end

  // R + (D >>> k), saturated, and the write
  function automatic logic [23:0] updated(input logic [23:0] record, input logic [24:0] step);
    logic [25:0] total;
    total = {{2{record[23]}}, record} + {step[24], step};
    if (total[25:23] == 3'b000 || total[25:23] == 3'b111) begin
      return total[23:0];
    end
    return total[25] ? 24'h80_0000 : 24'h7f_ffff;
  endfunction

  logic            clearing_q;
  logic [6:0]      clear_count_q;
  logic            cleared_q;
  logic [RAMS-1:0] write_enable_q;
  logic [6:0]      write_address_q;
  logic [47:0]     write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b1;
      clear_count_q <= '0;
      cleared_q <= 1'b0;
    end else if (clearing_q) begin
      clear_count_q <= clear_count_q + 1'b1;
      if (&clear_count_q) begin
        clearing_q <= 1'b0;
        cleared_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= '0;
    end else if (clearing_q) begin
      write_enable_q <= '1;
    end else begin
      for (int k = 0; k < RAMS; k++) begin
        write_enable_q[k] <= valid_4_q & (word_4_q[10:7] == 4'(k));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (clearing_q) begin
      write_address_q <= clear_count_q;
      write_data_q <= '0;
    end else begin
      write_address_q <= word_4_q[6:0];
      write_data_q <= {updated(record_4_q[47:24], step_imag_q), updated(record_4_q[23:0], step_real_q)};
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
    end else begin
      valid_1_q <= issue;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      valid_4_q <= valid_3_q;
    end
  end


  // clock enable, a cycle ahead like the stall
  logic clearing_next;

  assign clearing_next = clearing_q & ~&clear_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_q <= 1'b1;
    end else begin
      gate_q <= clearing_next | tone_next | rdo_claim | issue | valid_1_q | valid_2_q | valid_3_q | (copy_ready & ~hold);
    end
  end

  // memory clock enables
  // Each is set in the cycle before the memory is read or written. A read next cycle is the readout's when it claims the
  // lane, else the lane's own while a tone is in it, at the sequencer's next word.
  logic            read_next;
  logic [3:0]      read_bank_next;
  logic [RAMS-1:0] memory_enable_q;

  assign read_next = rdo_claim | tone_next;
  assign read_bank_next = rdo_claim ? rdo_bank_next : word_next[10:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable_q <= '0;
    end else begin
      for (int k = 0; k < RAMS; k++) begin
        memory_enable_q[k] <= clearing_q | (valid_4_q & (word_4_q[10:7] == 4'(k))) | (read_next & (read_bank_next == 4'(k)));
      end
    end
  end

  // covariance memories
  for (genvar k = 0; k < RAMS; k++) begin : g_ram
    nie_cov_ram u_ram (
      .clk         (clk),
      .test_en     (scan_en),
      .clock_enable(memory_enable_q[k]),
      .ren         (read_enable[k]),
      .raddr       (read_word[6:0]),
      .rdata       (ram_rdata[k]),
      .wen         (write_enable_q[k]),
      .waddr       (write_address_q),
      .wdata       (write_data_q)
    );
  end

  assign tone_busy = tone_q;
  assign tone_subband = subband_q;
  assign cleared = cleared_q;

endmodule
