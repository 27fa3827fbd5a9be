`timescale 1ns / 1ps

module salu_regfile_contract
  import salu_pkg::*;
  import salu_contract::*;
(
  input logic rclk,
  input logic ren_in
);

  string path;
  int bank;
  int array;
  int macro;
  bit read_taken;

  initial begin
    path = $sformatf("%m");
    bank = path_number(path, "u_bank");
    array = path_number(path, "g_array[");
    macro = path_number(path, "g_macro[");
    if (bank < 0 || bank >= BANKS || array < 0 || array >= ARRAYS_PER_BANK || macro < 0 || macro >= MACROS_PER_ARRAY) begin
      $error("%s: bank, array or macro number not found in the instance path", path);
      bank = -1;
    end
  end

  always @(posedge rclk) begin
    read_taken = ren_in === 1'b1;
  end

  // judged at the falling edge, when every process of the rising edge has run
  always @(negedge rclk) begin
    if (bank >= 0 && armed[bank] && read_taken) begin
      if (earlier_enable[bank][array] !== 1'b1) $error("%s: read with its array not issued at the edge before", path);
      else if (earlier_select[bank] !== MACRO_SELECT_BITS'(macro)) begin
        $error("%s: read with index bits 8:7 at %b", path, earlier_select[bank]);
      end
    end
  end

endmodule

bind fakeregfile_128x64 salu_regfile_contract u_contract (.rclk(rclk), .ren_in(ren_in));
