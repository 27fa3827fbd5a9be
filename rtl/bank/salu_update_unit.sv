module salu_update_unit
  import salu_pkg::*;
(
  input  logic [3:0]           true_op,
  input  logic [3:0]           false_op,
  input  logic [DATA_BITS-1:0] stored,
  input  logic [DATA_BITS-1:0] operand_a,
  input  logic [DATA_BITS-1:0] operand_b,
  output logic [DATA_BITS-1:0] true_value,
  output logic [DATA_BITS-1:0] false_value
);

  logic [DATA_BITS:0]        sum;
  logic [DATA_BITS:0]        difference;
  logic [DATA_BITS-1:0]      sum_ab;
  logic                      stored_below_a;
  logic [DATA_BITS-1:0]      saturated;
  logic [DATA_BITS-1:0]      minimum;
  logic [DATA_BITS-1:0]      maximum;
  logic [1:0][3:0]           outcome_op;
  logic [1:0][DATA_BITS-1:0] outcome_value;

  // arithmetic shared by both outcomes
  assign sum = {1'b0, stored} + {1'b0, operand_a};
  assign difference = {1'b0, stored} - {1'b0, operand_a};
  assign sum_ab = operand_a + operand_b;

  assign stored_below_a = difference[DATA_BITS];
  assign saturated = sum[DATA_BITS] ? '1 : sum[DATA_BITS-1:0];
  assign minimum = stored_below_a ? stored : operand_a;
  assign maximum = stored_below_a ? operand_a : stored;

  // one selector for each outcome
  assign outcome_op = {true_op, false_op};

  for (genvar k = 0; k < 2; k++) begin : g_outcome
    logic [DATA_BITS-1:0] value;

    always_comb begin
      case (outcome_op[k])
        UPDATE_KEEP:    value = stored;
        UPDATE_SET_A:   value = operand_a;
        UPDATE_SET_B:   value = operand_b;
        UPDATE_ADD:     value = sum[DATA_BITS-1:0];
        UPDATE_SUB:     value = difference[DATA_BITS-1:0];
        UPDATE_AND:     value = stored & operand_a;
        UPDATE_OR:      value = stored | operand_a;
        UPDATE_XOR:     value = stored ^ operand_a;
        UPDATE_MIN:     value = minimum;
        UPDATE_MAX:     value = maximum;
        UPDATE_ADD_AB:  value = sum_ab;
        UPDATE_CLEAR:   value = '0;
        UPDATE_ADD_SAT: value = saturated;
        default:        value = stored;
      endcase
    end

    assign outcome_value[k] = value;
  end

  assign true_value = outcome_value[1];
  assign false_value = outcome_value[0];

endmodule
