`timescale 1ns / 1ps

package salu_contract;
  import salu_pkg::*;

  localparam int MACRO_SELECT_BITS = INDEX_BITS - MACRO_ADDRESS_BITS;

  // each bank's issue inputs at its last two clk edges, once its reset has cleared the issue registers
  bit armed [BANKS];
  logic [ARRAYS_PER_BANK-1:0] issue_enable [BANKS];
  logic [MACRO_SELECT_BITS-1:0] issue_select [BANKS];
  logic [ARRAYS_PER_BANK-1:0] earlier_enable [BANKS];
  logic [MACRO_SELECT_BITS-1:0] earlier_select [BANKS];

  // the number that follows a label in an instance path
  function automatic int path_number(string path, string label);
    int value;
    for (int i = 0; i + label.len() < path.len(); i++) begin
      if (path.substr(i, i + label.len() - 1) == label) begin
        value = -1;
        for (int k = i + label.len(); k < path.len() && path[k] >= "0" && path[k] <= "9"; k++) begin
          value = (value < 0 ? 0 : 10 * value) + int'(path[k] - "0");
        end
        if (value >= 0) return value;
      end
    end
    return -1;
  endfunction

endpackage
