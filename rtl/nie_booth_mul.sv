module nie_booth_mul #(
  parameter int WIDTH = 25,
  parameter bit NEGATE = 1'b0,
  parameter bit SQUARE = 1'b0
) (
  input  logic             clk,
  input  logic [11:0]      a,
  input  logic [11:0]      b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // the six rows keep an inverted sign bit, and this constant takes back their sign weights
  localparam logic [WIDTH-1:0] SIGN_FIX = WIDTH'(0) - WIDTH'(32'h0055_5000);

  // one level of 3:2 counters on bits that are either variable (live) or a known constant
  function automatic logic [4*WIDTH-1:0] count_level(input logic [WIDTH-1:0] x_live, input logic [WIDTH-1:0] x_value,
                                                     input logic [WIDTH-1:0] y_live, input logic [WIDTH-1:0] y_value,
                                                     input logic [WIDTH-1:0] z_live, input logic [WIDTH-1:0] z_value);
    logic [WIDTH-1:0] sum_live;
    logic [WIDTH-1:0] sum_value;
    logic [WIDTH-1:0] carry_live;
    logic [WIDTH-1:0] carry_value;
    int zeros;
    int ones;
    sum_live = x_live | y_live | z_live;
    sum_value = x_value ^ y_value ^ z_value;
    carry_live = '0;
    carry_value = '0;
    for (int i = 0; i < WIDTH - 1; i++) begin
      zeros = int'(!x_live[i] && !x_value[i]) + int'(!y_live[i] && !y_value[i]) + int'(!z_live[i] && !z_value[i]);
      ones = int'(!x_live[i] && x_value[i]) + int'(!y_live[i] && y_value[i]) + int'(!z_live[i] && z_value[i]);
      carry_live[i+1] = zeros < 2 && ones < 2;
      carry_value[i+1] = ones >= 2;
    end
    return {sum_live, sum_value & ~sum_live, carry_live, carry_value};
  endfunction

  // bits of the result that are constant by structure, so that no register holds them
  function automatic logic [2*WIDTH-1:0] live_bits();
    logic [WIDTH-1:0] row_live [7];
    logic [WIDTH-1:0] row_value [7];
    logic [4*WIDTH-1:0] level_a;
    logic [4*WIDTH-1:0] level_b;
    logic [4*WIDTH-1:0] level_2;
    logic [4*WIDTH-1:0] level_3;
    logic [4*WIDTH-1:0] level_4;
    for (int k = 0; k < 6; k++) begin
      row_live[k] = WIDTH'(13'h1fff) << (2 * k);
      row_value[k] = '0;
    end
    row_live[6] = WIDTH'(12'h555);
    row_value[6] = SIGN_FIX;
    level_a = count_level(row_live[0], row_value[0], row_live[1], row_value[1], row_live[2], row_value[2]);
    level_b = count_level(row_live[3], row_value[3], row_live[4], row_value[4], row_live[5], row_value[5]);
    level_2 = count_level(level_a[4*WIDTH-1:3*WIDTH], level_a[3*WIDTH-1:2*WIDTH],
                          level_a[2*WIDTH-1:WIDTH], level_a[WIDTH-1:0],
                          level_b[4*WIDTH-1:3*WIDTH], level_b[3*WIDTH-1:2*WIDTH]);
    level_3 = count_level(level_2[4*WIDTH-1:3*WIDTH], level_2[3*WIDTH-1:2*WIDTH],
                          level_2[2*WIDTH-1:WIDTH], level_2[WIDTH-1:0],
                          level_b[2*WIDTH-1:WIDTH], level_b[WIDTH-1:0]);
    level_4 = count_level(level_3[4*WIDTH-1:3*WIDTH], level_3[3*WIDTH-1:2*WIDTH],
                          level_3[2*WIDTH-1:WIDTH], level_3[WIDTH-1:0],
                          row_live[6], row_value[6]);
    return {level_4[4*WIDTH-1:3*WIDTH], level_4[2*WIDTH-1:WIDTH]};
  endfunction

  // with b equal to a, sum bit 2 and carry bit 6 are constant as well
  localparam logic [2*WIDTH-1:0] LIVE = live_bits();
  localparam logic [WIDTH-1:0] SUM_LIVE = LIVE[2*WIDTH-1:WIDTH] & ~(WIDTH'(SQUARE) << 2);
  localparam logic [WIDTH-1:0] CARRY_LIVE = LIVE[WIDTH-1:0] & ~(WIDTH'(SQUARE) << 6);

  logic [2:0]       window [6];
  logic [5:0]       one;
  logic [5:0]       two;
  logic [5:0]       neg;
  logic [12:0]      part [6];
  logic [WIDTH-1:0] row [7];
  logic [WIDTH-1:0] neg_bits;

  // radix-4 recoding of b
  assign window[0] = {b[1:0], 1'b0};
  for (genvar k = 1; k < 6; k++) begin : g_window
    assign window[k] = b[2*k+1:2*k-1];
  end

  // partial products, every digit negated for the product -a*b
  for (genvar k = 0; k < 6; k++) begin : g_digit
    assign one[k] = window[k][1] ^ window[k][0];
    assign two[k] = (window[k][2] & ~window[k][1] & ~window[k][0]) | (~window[k][2] & window[k][1] & window[k][0]);
    assign neg[k] = window[k][2] ^ NEGATE;
    assign part[k] = (one[k] ? {a[11], a} : (two[k] ? {a, 1'b0} : 13'd0)) ^ {13{neg[k]}};
    assign row[k] = WIDTH'({~part[k][12], part[k][11:0]}) << (2 * k);
    assign neg_bits[2*k] = neg[k];
    assign neg_bits[2*k+1] = 1'b0;
  end
  assign neg_bits[WIDTH-1:12] = '0;
  assign row[6] = SIGN_FIX | neg_bits;

  // seven rows to two in four levels
  logic [WIDTH-1:0] sum_1a;
  logic [WIDTH-1:0] carry_1a;
  logic [WIDTH-1:0] sum_1b;
  logic [WIDTH-1:0] carry_1b;
  logic [WIDTH-1:0] sum_2;
  logic [WIDTH-1:0] carry_2;
  logic [WIDTH-1:0] sum_3;
  logic [WIDTH-1:0] carry_3;
  logic [WIDTH-1:0] sum_4;
  logic [WIDTH-1:0] carry_4;

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  assign sum_1a = row[0] ^ row[1] ^ row[2];
  assign carry_1a = majority(row[0], row[1], row[2]);
  assign sum_1b = row[3] ^ row[4] ^ row[5];
  assign carry_1b = majority(row[3], row[4], row[5]);

  assign sum_2 = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2 = majority(sum_1a, carry_1a, sum_1b);

  assign sum_3 = sum_2 ^ carry_2 ^ carry_1b;
  assign carry_3 = majority(sum_2, carry_2, carry_1b);

  assign sum_4 = sum_3 ^ carry_3 ^ row[6];
  assign carry_4 = majority(sum_3, carry_3, row[6]);

  // result register, live bits only
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (SUM_LIVE[i]) begin : g_sum
      always_ff @(posedge clk) begin
        sum[i] <= sum_4[i];
      end
    end else begin : g_sum_fixed
      assign sum[i] = sum_4[i];
    end
    if (CARRY_LIVE[i]) begin : g_carry
      always_ff @(posedge clk) begin
        carry[i] <= carry_4[i];
      end
    end else begin : g_carry_fixed
      assign carry[i] = carry_4[i];
    end
  end

endmodule
