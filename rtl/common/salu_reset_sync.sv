module salu_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // assertion is resynchronized too, so every stage behind it sees one edge
  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  // scan drives reset straight from the port
  assign rst_n = test_mode ? raw_rst_n : second_stage;

endmodule
