module nie_wgt_ram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gclk;

  nie_clock_gate #(.MEMORY(1'b1)) u_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(test_en),
    .gclk   (gclk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
