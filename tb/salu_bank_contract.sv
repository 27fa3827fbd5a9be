`timescale 1ns / 1ps

module salu_bank_contract
  import salu_pkg::*;
  import salu_contract::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic [ARRAYS_PER_BANK-1:0] iss_enable,
  input logic [INDEX_BITS-1:0]      iss_index
);

  int bank;
  int reset_edges;

  initial begin
    bank = path_number($sformatf("%m"), "u_bank");
    if (bank < 0 || bank >= BANKS) $error("%m: bank number not found in the instance path");
    reset_edges = 0;
  end

  // The issue registers load these inputs at this edge, and the macros read at the next. The
  // bank's own reset stage and its issue registers have taken rst_n low by the third edge.
  always @(posedge clk) begin
    if (bank >= 0 && bank < BANKS) begin
      if (rst_n === 1'b0 && reset_edges < 3) reset_edges++;
      else if (rst_n !== 1'b0 && reset_edges < 3) reset_edges = 0;
      armed[bank] = reset_edges == 3;
      earlier_enable[bank] = issue_enable[bank];
      earlier_select[bank] = issue_select[bank];
      issue_enable[bank] = iss_enable;
      issue_select[bank] = iss_index[INDEX_BITS-1 -: MACRO_SELECT_BITS];
    end
  end

endmodule

bind salu_bank salu_bank_contract u_contract (.clk(clk), .rst_n(rst_n), .iss_enable(iss_enable), .iss_index(iss_index));
