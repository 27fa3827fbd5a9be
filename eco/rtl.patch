--- a/rtl/salu_pkg.sv
+++ b/rtl/salu_pkg.sv
@@ -82,6 +82,7 @@
   localparam logic [3:0] UPDATE_ADD_AB = 4'd10;
   localparam logic [3:0] UPDATE_CLEAR = 4'd11;
   localparam logic [3:0] UPDATE_ADD_SAT = 4'd12;
+  localparam logic [3:0] UPDATE_SUB_SAT = 4'd13;
 
   // operand selects: 0 to 3 pick an operand, 4 to 7 the immediate
   localparam logic [2:0] SELECT_IMMEDIATE = 3'd4;
--- a/rtl/bank/salu_update_unit.sv
+++ b/rtl/bank/salu_update_unit.sv
@@ -51,6 +51,7 @@
         UPDATE_ADD_AB:  value = sum_ab;
         UPDATE_CLEAR:   value = '0;
         UPDATE_ADD_SAT: value = saturated;
+        UPDATE_SUB_SAT: value = stored_below_a ? '0 : difference[DATA_BITS-1:0];
         default:        value = stored;
       endcase
     end
