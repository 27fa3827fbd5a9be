module salu_array
  import salu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // issue input registers (E3)
  input  logic                    enable,
  input  logic [INDEX_BITS-1:0]   index,
  input  logic [OPERAND_BITS-1:0] operand,
  input  array_op_t               op,
  input  logic [DATA_BITS-1:0]    immediate,

  // commit input register (E9)
  input  logic                    commit,

  // to the return registers (E6)
  output logic                    result_valid,
  output logic [DATA_BITS-1:0]    result_value,
  output logic                    result_cond
);

  localparam int MACRO_SELECT_BITS = INDEX_BITS - MACRO_ADDRESS_BITS;

  logic [OPERANDS-1:0][DATA_BITS-1:0]         operands;
  logic [DATA_BITS-1:0]                       operand_a;
  logic [DATA_BITS-1:0]                       operand_b;
  logic [MACROS_PER_ARRAY-1:0]                read_enable;
  logic [MACROS_PER_ARRAY-1:0][DATA_BITS-1:0] read_data;
  logic [MACROS_PER_ARRAY-1:0]                write_enable;

  logic                                       read_clk;
  logic                                       valid_e4;
  logic [INDEX_BITS-1:0]                      index_e4;
  logic [DATA_BITS-1:0]                       operand_a_e4;
  logic [DATA_BITS-1:0]                       operand_b_e4;
  logic [3:0]                                 cond_op_e4;
  logic [3:0]                                 true_op_e4;
  logic [3:0]                                 false_op_e4;
  logic                                       result_new_e4;

  logic                                       data_clk;
  logic                                       valid_e5;
  logic [INDEX_BITS-1:0]                      index_e5;
  logic [DATA_BITS-1:0]                       stored_e5;
  logic [DATA_BITS-1:0]                       operand_a_e5;
  logic [DATA_BITS-1:0]                       operand_b_e5;
  logic [3:0]                                 cond_op_e5;
  logic [3:0]                                 true_op_e5;
  logic [3:0]                                 false_op_e5;
  logic                                       result_new_e5;

  logic                                       condition;
  logic [DATA_BITS-1:0]                       true_value;
  logic [DATA_BITS-1:0]                       false_value;
  logic [DATA_BITS-1:0]                       new_value;

  logic                                       pending_valid;
  logic [INDEX_BITS-1:0]                      pending_index;
  logic [DATA_BITS-1:0]                       pending_value;

  // read request to the selected macro
  for (genvar m = 0; m < MACROS_PER_ARRAY; m++) begin : g_read
    assign read_enable[m] = enable && index[INDEX_BITS-1 -: MACRO_SELECT_BITS] == MACRO_SELECT_BITS'(m);
  end

  // operand selects
  assign operands = operand;
  assign operand_a = op.select_a >= SELECT_IMMEDIATE ? immediate : operands[op.select_a[1:0]];
  assign operand_b = op.select_b >= SELECT_IMMEDIATE ? immediate : operands[op.select_b[1:0]];

  // E4 stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
    end else begin
      valid_e4 <= enable;
    end
  end

  salu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    index_e4 <= index;
    operand_a_e4 <= operand_a;
    operand_b_e4 <= operand_b;
    cond_op_e4 <= op.cond_op;
    true_op_e4 <= op.true_op;
    false_op_e4 <= op.false_op;
    result_new_e4 <= op.result_new;
  end

  // E5 stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e5 <= 1'b0;
    end else begin
      valid_e5 <= valid_e4;
    end
  end

  salu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_e4),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    index_e5 <= index_e4;
    stored_e5 <= read_data[index_e4[INDEX_BITS-1 -: MACRO_SELECT_BITS]];
    operand_a_e5 <= operand_a_e4;
    operand_b_e5 <= operand_b_e4;
    cond_op_e5 <= cond_op_e4;
    true_op_e5 <= true_op_e4;
    false_op_e5 <= false_op_e4;
    result_new_e5 <= result_new_e4;
  end

  // condition and both outcomes
  salu_update_unit u_update (
    .true_op     (true_op_e5),
    .false_op    (false_op_e5),
    .stored      (stored_e5),
    .operand_a   (operand_a_e5),
    .operand_b   (operand_b_e5),
    .true_value  (true_value),
    .false_value (false_value)
  );

  salu_condition_unit u_condition (
    .op          (cond_op_e5),
    .stored      (stored_e5),
    .operand_a   (operand_a_e5),
    .operand_b   (operand_b_e5),
    .condition   (condition)
  );

  assign new_value = condition ? true_value : false_value;

  assign result_valid = valid_e5;
  assign result_value = result_new_e5 ? new_value : stored_e5;
  assign result_cond = condition;

  // pending writes, E6 to E9
  salu_pending_line u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_e5),
    .index_in  (index_e5),
    .value_in  (new_value),
    .valid_out (pending_valid),
    .index_out (pending_index),
    .value_out (pending_value)
  );

  // write port, the macro writes at E10
  for (genvar m = 0; m < MACROS_PER_ARRAY; m++) begin : g_write
    assign write_enable[m] = pending_valid && commit && pending_index[INDEX_BITS-1 -: MACRO_SELECT_BITS] == MACRO_SELECT_BITS'(m);
  end

  // register file macros
  for (genvar m = 0; m < MACROS_PER_ARRAY; m++) begin : g_macro
    salu_regfile u_regfile (
      .clk           (clk),
      .read_enable   (read_enable[m]),
      .read_address  (index[MACRO_ADDRESS_BITS-1:0]),
      .read_data     (read_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (pending_index[MACRO_ADDRESS_BITS-1:0]),
      .write_data    (pending_value)
    );
  end

endmodule
