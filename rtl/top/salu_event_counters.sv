module salu_event_counters
  import salu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     result_sent,
  input  logic                     result_commit,
  input  logic                     arrival_wait,

  output logic [AXI_DATA_BITS-1:0] count_transactions,
  output logic [AXI_DATA_BITS-1:0] count_commits,
  output logic [AXI_DATA_BITS-1:0] count_aborts,
  output logic [AXI_DATA_BITS-1:0] count_lock_waits
);

  logic lock_wait;

  // arrivals are counted one edge late, off the blocked-bit compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_wait <= 1'b0;
    end else begin
      lock_wait <= arrival_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_transactions <= '0;
      count_commits <= '0;
      count_aborts <= '0;
      count_lock_waits <= '0;
    end else begin
      if (result_sent) begin
        count_transactions <= count_transactions + AXI_DATA_BITS'(1);
      end
      if (result_sent && result_commit) begin
        count_commits <= count_commits + AXI_DATA_BITS'(1);
      end
      if (result_sent && !result_commit) begin
        count_aborts <= count_aborts + AXI_DATA_BITS'(1);
      end
      if (lock_wait) begin
        count_lock_waits <= count_lock_waits + AXI_DATA_BITS'(1);
      end
    end
  end

endmodule
