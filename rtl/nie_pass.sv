module nie_pass (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         west_valid_q;
  logic [511:0] west_data_q;
  logic         east_valid_q;
  logic [511:0] east_data_q;

  always_ff @(posedge clk) begin
    west_valid_q <= in_valid;
    west_data_q  <= in_data;
    east_valid_q <= west_valid_q;
    east_data_q  <= west_data_q;
  end

  assign out_valid = east_valid_q;
  assign out_data  = east_data_q;

endmodule
