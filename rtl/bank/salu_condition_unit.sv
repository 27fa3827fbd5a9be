module salu_condition_unit
  import salu_pkg::*;
(
  input  logic [3:0]           op,
  input  logic [DATA_BITS-1:0] stored,
  input  logic [DATA_BITS-1:0] operand_a,
  input  logic [DATA_BITS-1:0] operand_b,
  output logic                 condition
);

  logic stored_below_a;
  logic signs_differ;
  logic below_signed;
  logic equal;
  logic mask_equal;
  logic below_b;

  // one unsigned compare serves all four orderings
  assign stored_below_a = stored < operand_a;
  assign signs_differ = stored[DATA_BITS-1] ^ operand_a[DATA_BITS-1];
  assign below_signed = signs_differ ? stored[DATA_BITS-1] : stored_below_a;
  assign equal = stored == operand_a;
  assign mask_equal = (stored & operand_b) == operand_a;
  assign below_b = stored < operand_b;

  always_comb begin
    case (op)
      COND_TRUE:     condition = 1'b1;
      COND_FALSE:    condition = 1'b0;
      COND_EQ:       condition = equal;
      COND_NE:       condition = !equal;
      COND_LTU:      condition = stored_below_a;
      COND_GEU:      condition = !stored_below_a;
      COND_LTS:      condition = below_signed;
      COND_GES:      condition = !below_signed;
      COND_MASK_EQ:  condition = mask_equal;
      COND_IN_RANGE: condition = !stored_below_a && below_b;
      default:       condition = 1'b0;
    endcase
  end

endmodule
