module salu_bank
  import salu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SCAN_CHAINS_BANK-1:0]           scan_in,
  output logic [SCAN_CHAINS_BANK-1:0]           scan_out,

  // issue bus, loaded at E3
  input  logic [ARRAYS_PER_BANK-1:0]            iss_enable,
  input  logic [INDEX_BITS-1:0]                 iss_index,
  input  logic [OPERAND_BITS-1:0]               iss_operand,
  input  logic [ARRAYS_PER_BANK*OP_BITS-1:0]    iss_op,
  input  logic [ARRAYS_PER_BANK*DATA_BITS-1:0]  iss_immediate,

  // commit broadcast, loaded at E9
  input  logic                                  cmt_commit,

  // return buses, driven from E6 registers
  output logic [ARRAYS_PER_BANK*DATA_BITS-1:0]  rtn_value,
  output logic [ARRAYS_PER_BANK-1:0]            rtn_cond
);

  logic                                  bank_rst_n;
  logic                                  reset_n;
  logic                                  issue_clk;
  logic [ARRAYS_PER_BANK-1:0]            issue_enable;
  logic [INDEX_BITS-1:0]                 issue_index;
  logic [OPERAND_BITS-1:0]               issue_operand;
  logic [ARRAYS_PER_BANK*OP_BITS-1:0]    issue_op;
  logic [ARRAYS_PER_BANK*DATA_BITS-1:0]  issue_immediate;
  logic                                  commit;
  logic [ARRAYS_PER_BANK-1:0]            result_valid;
  logic [ARRAYS_PER_BANK-1:0]            result_cond;
  logic [ARRAYS_PER_BANK*DATA_BITS-1:0]  result_value;

  // Last reset stage. It is not bypassed in test mode, because only the
  // synchronizers are, and the top's own stages leave reset on this edge.
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  assign reset_n = bank_rst_n;

  // issue input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_enable <= '0;
    end else begin
      issue_enable <= iss_enable;
    end
  end

  salu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (|iss_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_index <= iss_index;
    issue_operand <= iss_operand;
    issue_op <= iss_op;
    issue_immediate <= iss_immediate;
  end

  // commit input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit <= 1'b0;
    end else begin
      commit <= cmt_commit;
    end
  end

  // arrays
  for (genvar j = 0; j < ARRAYS_PER_BANK; j++) begin : g_array
    salu_array u_array (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .enable       (issue_enable[j]),
      .index        (issue_index),
      .operand      (issue_operand),
      .op           (array_op_t'(issue_op[j*OP_BITS +: OP_BITS])),
      .immediate    (issue_immediate[j*DATA_BITS +: DATA_BITS]),
      .commit       (commit),
      .result_valid (result_valid[j]),
      .result_value (result_value[j*DATA_BITS +: DATA_BITS]),
      .result_cond  (result_cond[j])
    );
  end

  // return output registers
  for (genvar j = 0; j < ARRAYS_PER_BANK; j++) begin : g_return
    logic                 return_clk;
    logic [DATA_BITS-1:0] return_value;

    salu_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (result_valid[j]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_value <= result_value[j*DATA_BITS +: DATA_BITS];
    end

    assign rtn_value[j*DATA_BITS +: DATA_BITS] = return_value;
  end

  // an unselected array returns a false condition
  always_ff @(posedge clk) begin
    rtn_cond <= result_valid & result_cond;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
