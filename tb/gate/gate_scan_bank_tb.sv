`timescale 1ns / 1ps

module gate_scan_bank_tb;
  import salu_pkg::*;

  logic clk;
  logic [SCAN_CHAINS_BANK-1:0] scan_in;
  logic [SCAN_CHAINS_BANK-1:0] scan_out;

  gate_scan_shift #(.CHAINS(SCAN_CHAINS_BANK)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift mode, functional inputs held at 0
  salu_bank dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .iss_enable    ('0),
    .iss_index     ('0),
    .iss_operand   ('0),
    .iss_op        ('0),
    .iss_immediate ('0),
    .cmt_commit    (1'b0),
    .rtn_value     (),
    .rtn_cond      ()
  );

endmodule
