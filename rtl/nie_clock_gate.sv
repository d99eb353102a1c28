module nie_clock_gate #(
  parameter bit MEMORY = 1'b0
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // a register file's two clock pins take 50 fF, beyond the small gate's limit
  if (MEMORY) begin : g_memory
    ICGx8DC_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end else begin : g_logic
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end

endmodule
