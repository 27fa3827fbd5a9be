module toy (clk, scan_en, scan_in, scan_out, rtn_value);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output [0:0] rtn_value;
  wire q0;
  wire n1;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(n1));
  BUFx2_ASAP7_75t_R b0 (.A(q0), .Y(rtn_value[0]));
  BUFx2_ASAP7_75t_R b1 (.A(n1), .Y(scan_out[0]));
endmodule
