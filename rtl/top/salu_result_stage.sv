module salu_result_stage
  import salu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       e8_valid,
  input  logic                       e8_request,
  input  logic                       e8_predicate,
  input  logic [TAG_BITS-1:0]        e8_tag,
  input  logic [SLOTS*DATA_BITS-1:0] slot_value,

  output logic                       res_valid,
  output logic [SLOTS*DATA_BITS-1:0] res_value,
  output logic [TAG_BITS-1:0]        res_tag,
  output logic                       res_commit
);

  logic result_load;
  logic result_clk;

  assign result_load = e8_valid & e8_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_commit <= 1'b0;
    end else begin
      res_valid <= result_load;
      res_commit <= result_load & e8_predicate;
    end
  end

  salu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_value <= slot_value;
    res_tag <= e8_tag;
  end

endmodule
