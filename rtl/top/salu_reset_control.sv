module salu_reset_control
  import salu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,

  output logic core_rst_n,
  output logic core_in_reset,
  output logic bank_rst_n [BANKS],
  output logic axi_domain_rst_n
);

  localparam int BANK_STAGES = RESET_PIPELINE_DEPTH - 1;

  logic                            core_sync_n;
  logic [RESET_PIPELINE_DEPTH-1:0] core_stage;
  logic [BANK_STAGES-1:0]          bank_stage [BANKS];

  salu_reset_sync u_core_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_n)
  );

  salu_reset_sync u_axi_sync (
    .clk       (axi_clk),
    .raw_rst_n (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_domain_rst_n)
  );

  // the top's own stages
  always_ff @(posedge clk) begin
    core_stage <= {core_stage[RESET_PIPELINE_DEPTH-2:0], core_sync_n};
  end

  assign core_rst_n = core_stage[RESET_PIPELINE_DEPTH-1];

  // seen by the control port from the synchronizer on, until the core logic leaves reset
  assign core_in_reset = ~core_sync_n | ~core_rst_n;

  // each bank takes its last stage inside, so banks and top leave reset on one edge
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    if (BANK_STAGES > 1) begin : g_deep
      always_ff @(posedge clk) begin
        bank_stage[b] <= {bank_stage[b][BANK_STAGES-2:0], core_sync_n};
      end
    end else begin : g_single
      always_ff @(posedge clk) begin
        bank_stage[b] <= core_sync_n;
      end
    end

    assign bank_rst_n[b] = bank_stage[b][BANK_STAGES-1];
  end

endmodule
