module salu
  import salu_pkg::*;
(
  input  logic                          clk,
  input  logic                          axi_clk,
  input  logic                          rst_n,
  input  logic                          axi_rst_n,

  // request link
  input  logic                          req_valid,
  input  logic [INDEX_BITS-1:0]         req_index,
  input  logic [PROGRAM_BITS-1:0]       req_program,
  input  logic [OPERAND_BITS-1:0]       req_operand,
  input  logic [TAG_BITS-1:0]           req_tag,
  output logic                          req_credit,

  // result link
  output logic                          res_valid,
  output logic [SLOTS*DATA_BITS-1:0]    res_value,
  output logic [TAG_BITS-1:0]           res_tag,
  output logic                          res_commit,

  // control port
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [AXI_ADDRESS_BITS-1:0]   s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]      s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [AXI_ADDRESS_BITS-1:0]   s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]      s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
