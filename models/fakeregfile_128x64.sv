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

  logic [63:0] memory [128];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Both ports run on the core clock. A write clock out of phase would land every write half a
  // cycle early, which no read in the design can see, so the rising edges are compared here.
  realtime read_rise;
  realtime write_rise;

  always @(posedge rclk) begin
    read_rise = $realtime;
  end

  always @(posedge wclk) begin
    write_rise = $realtime;
  end

  always @(negedge rclk) begin
    if (write_rise != read_rise) $error("%m: write clock did not rise with the read clock");
  end

endmodule
