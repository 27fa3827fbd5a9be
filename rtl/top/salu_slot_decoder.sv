module salu_slot_decoder
  import salu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // E1
  input  logic                                 e1_valid,
  input  logic                                 e1_clear,
  input  logic [INDEX_BITS-1:0]                e1_index,
  input  logic [OPERAND_BITS-1:0]              e1_operand,
  input  logic [PROGRAM_WORD_BITS-1:0]         e1_program_word,

  // E2 issue registers, one set per bank
  output logic [ARRAYS_PER_BANK-1:0]           iss_enable [BANKS],
  output logic [INDEX_BITS-1:0]                iss_index [BANKS],
  output logic [OPERAND_BITS-1:0]              iss_operand [BANKS],
  output logic [ARRAYS_PER_BANK*OP_BITS-1:0]   iss_op [BANKS],
  output logic [ARRAYS_PER_BANK*DATA_BITS-1:0] iss_immediate [BANKS]
);

  slot_t                 slot [SLOTS];
  array_op_t             slot_op [SLOTS];
  array_op_t             clear_op;
  logic [SLOTS-1:0]      match [ARRAYS];
  logic [ARRAYS-1:0]     array_enable;
  array_op_t             array_op [ARRAYS];
  logic [DATA_BITS-1:0]  array_immediate [ARRAYS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot[k] = e1_program_word[k*SLOT_BITS +: SLOT_BITS];
      slot_op[k].result_new = slot[k].result_new;
      slot_op[k].select_b = slot[k].select_b;
      slot_op[k].select_a = slot[k].select_a;
      slot_op[k].false_op = slot[k].false_op;
      slot_op[k].true_op = slot[k].true_op;
      slot_op[k].cond_op = slot[k].cond_op;
    end
  end

  always_comb begin
    clear_op = '0;
    clear_op.cond_op = COND_TRUE;
    clear_op.true_op = UPDATE_CLEAR;
    clear_op.false_op = UPDATE_CLEAR;
  end

  // forward crossbar, slot k drives the array it names
  always_comb begin
    for (int a = 0; a < ARRAYS; a++) begin
      array_op[a] = '0;
      array_immediate[a] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        match[a][k] = slot[k].enable & (slot[k].array == ARRAY_FIELD_BITS'(a));
        array_op[a] = array_op[a] | (match[a][k] ? slot_op[k] : '0);
        array_immediate[a] = array_immediate[a] | (match[a][k] ? slot[k].immediate : '0);
      end
      array_enable[a] = e1_valid & (e1_clear | (|match[a]));
      if (e1_clear) begin
        array_op[a] = clear_op;
      end
    end
  end

  // issue registers at each bank's pin edge
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                                 bank_clk;
    logic                                 bank_active;
    logic [INDEX_BITS-1:0]                issue_index;
    logic [OPERAND_BITS-1:0]              issue_operand;
    logic [ARRAYS_PER_BANK*OP_BITS-1:0]   issue_op;
    logic [ARRAYS_PER_BANK*DATA_BITS-1:0] issue_immediate;

    assign bank_active = |array_enable[b*ARRAYS_PER_BANK +: ARRAYS_PER_BANK];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        iss_enable[b] <= '0;
      end else begin
        iss_enable[b] <= array_enable[b*ARRAYS_PER_BANK +: ARRAYS_PER_BANK];
      end
    end

    salu_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (bank_active),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      issue_index <= e1_index;
      issue_operand <= e1_operand;
      for (int j = 0; j < ARRAYS_PER_BANK; j++) begin
        issue_op[j*OP_BITS +: OP_BITS] <= array_op[b*ARRAYS_PER_BANK + j];
        issue_immediate[j*DATA_BITS +: DATA_BITS] <= array_immediate[b*ARRAYS_PER_BANK + j];
      end
    end

    assign iss_index[b] = issue_index;
    assign iss_operand[b] = issue_operand;
    assign iss_op[b] = issue_op;
    assign iss_immediate[b] = issue_immediate;
  end

endmodule
