module salu_pending_line
  import salu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [INDEX_BITS-1:0] index_in,
  input  logic [DATA_BITS-1:0]  value_in,
  output logic                  valid_out,
  output logic [INDEX_BITS-1:0] index_out,
  output logic [DATA_BITS-1:0]  value_out
);

  logic [PENDING_DEPTH-1:0]                 valid;
  logic [PENDING_DEPTH-1:0]                 load;
  logic [PENDING_DEPTH-1:0][INDEX_BITS-1:0] load_index;
  logic [PENDING_DEPTH-1:0][DATA_BITS-1:0]  load_value;
  logic [PENDING_DEPTH-1:0][INDEX_BITS-1:0] stage_index;
  logic [PENDING_DEPTH-1:0][DATA_BITS-1:0]  stage_value;

  // valid bits shift every cycle and are never gated. A held valid bit would
  // keep an aborted entry in place until a later commit wrote it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= load;
    end
  end

  // each stage loads on its own incoming valid
  assign load = {valid[PENDING_DEPTH-2:0], valid_in};
  assign load_index = {stage_index[PENDING_DEPTH-2:0], index_in};
  assign load_value = {stage_value[PENDING_DEPTH-2:0], value_in};

  for (genvar k = 0; k < PENDING_DEPTH; k++) begin : g_stage
    logic                  stage_clk;
    logic [INDEX_BITS-1:0] index;
    logic [DATA_BITS-1:0]  value;

    salu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      index <= load_index[k];
      value <= load_value[k];
    end

    assign stage_index[k] = index;
    assign stage_value[k] = value;
  end

  // E9 position
  assign valid_out = valid[PENDING_DEPTH-1];
  assign index_out = stage_index[PENDING_DEPTH-1];
  assign value_out = stage_value[PENDING_DEPTH-1];

endmodule
