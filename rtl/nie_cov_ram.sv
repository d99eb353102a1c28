module nie_cov_ram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        clock_enable,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [47:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [47:0] wdata
);

  logic        gclk;
  logic [63:0] rdata_full;

  nie_clock_gate #(.MEMORY(1'b1)) u_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(test_en),
    .gclk   (gclk)
  );

  // bits 63:48 are never written
  fakeregfile_128x64 u_macro (
    .rclk     (gclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata_full),
    .wclk     (gclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in ({16'd0, wdata}),
    .wmask_in ({16'd0, {48{1'b1}}})
  );

  assign rdata = rdata_full[47:0];

endmodule
