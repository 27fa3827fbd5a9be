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

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
