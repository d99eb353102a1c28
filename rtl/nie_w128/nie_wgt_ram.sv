// Weight store of level nie_w128: four 128-word memories, each holding one 64-bit quarter of every 256-bit word, with
// a clock gate of its own.
module nie_wgt_ram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic gclk;

    nie_clock_gate #(.MEMORY(1'b1)) u_gate (
      .clk    (clk),
      .en     (clock_enable),
      .test_en(test_en),
      .gclk   (gclk)
    );

    fakeram7_128x64 u_macro (
      .clk     (gclk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata[64*q +: 64]),
      .rd_out  (rdata[64*q +: 64])
    );
  end

endmodule
