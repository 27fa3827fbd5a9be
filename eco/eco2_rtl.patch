--- a/rtl/top/salu_control_port.sv
+++ b/rtl/top/salu_control_port.sv
@@ -115,6 +115,7 @@
   logic                        write_register;
   logic                        write_command;
   logic                        command_valid;
+  logic                        write_handshake;
   logic                        write_now;
 
   logic                        read_mapped;
@@ -165,7 +166,9 @@
     end
   end
 
-  assign write_now = state == WRITE_ACCEPT;
+  // accesses act only at their handshake, since a master reset with the port drops its valids after the take
+  assign write_handshake = s_axi_awvalid & s_axi_wvalid;
+  assign write_now = (state == WRITE_ACCEPT) & write_handshake;
   assign write_register = hit_prog_index | hit_array_addr | hit_wdata_lo | hit_wdata_hi | hit_stage;
   assign write_command = hit_prog_write | hit_array_cmd | hit_clear;
   assign command_valid = ~hit_array_cmd | (((data == ARRAY_CMD_READ) | (data == ARRAY_CMD_WRITE)) & (array_number < ARRAY_FIELD_BITS'(ARRAYS)));
@@ -213,7 +216,9 @@
         WRITE_ACCEPT: begin
           s_axi_awready <= 1'b0;
           s_axi_wready <= 1'b0;
-          if (write_register) begin
+          if (!write_handshake) begin
+            state <= IDLE;
+          end else if (write_register) begin
             s_axi_bvalid <= 1'b1;
             s_axi_bresp <= RESPONSE_OKAY;
             state <= WRITE_RESPONSE;
@@ -252,10 +257,14 @@
 
         READ_ACCEPT: begin
           s_axi_arready <= 1'b0;
-          s_axi_rvalid <= 1'b1;
-          s_axi_rdata <= read_value;
-          s_axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
-          state <= READ_RESPONSE;
+          if (!s_axi_arvalid) begin
+            state <= IDLE;
+          end else begin
+            s_axi_rvalid <= 1'b1;
+            s_axi_rdata <= read_value;
+            s_axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
+            state <= READ_RESPONSE;
+          end
         end
 
         READ_RESPONSE: begin
