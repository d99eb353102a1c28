module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // a read at the edge of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // The wrapper gives both ports one clock, so each write edge is also a rising edge of the read clock, in the same time
  // step, and each read edge one of the write clock. An access on any other edge (a clock pin inverted, or on another
  // clock) is refused with an error once the other clock's next rise shows it. Times, not levels, are compared, so the
  // order of the two edges inside one time step does not matter.
  realtime wclk_rise = -1.0;
  realtime rclk_rise = -1.0;
  realtime write_open = -1.0;
  realtime read_open = -1.0;

  always @(posedge wclk) begin
    wclk_rise = $realtime;
    if (read_open >= 0.0) begin
      if (read_open != $realtime) begin
        $error("fakeregfile_128x64 %m: read at %0t on a rise of rclk with no rise of wclk", read_open);
      end
      read_open = -1.0;
    end
    if (wen_in === 1'b1 && rclk_rise != $realtime) begin
      write_open = $realtime;
    end
  end

  always @(posedge rclk) begin
    rclk_rise = $realtime;
    if (write_open >= 0.0) begin
      if (write_open != $realtime) begin
        $error("fakeregfile_128x64 %m: write at %0t on a rise of wclk with no rise of rclk", write_open);
      end
      write_open = -1.0;
    end
    if (ren_in === 1'b1 && wclk_rise != $realtime) begin
      read_open = $realtime;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
