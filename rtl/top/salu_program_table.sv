module salu_program_table
  import salu_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  // grant cycle
  input  logic                         program_enable,
  input  logic                         program_write,
  input  logic [PROGRAM_BITS-1:0]      grant_program,

  // control port program write and internal programs
  input  logic [PROGRAM_BITS-1:0]      control_program_index,
  input  logic [PROGRAM_WORD_BITS-1:0] control_program_word,
  input  logic [ARRAY_FIELD_BITS-1:0]  control_array,
  input  logic [DATA_BITS-1:0]         control_data,

  // E0 kind
  input  logic                         e0_valid,
  input  logic                         e0_request,
  input  logic                         e0_write,
  input  logic                         e0_clear,

  output logic [PROGRAM_WORD_BITS-1:0] e1_program_word
);

  localparam int HALF_BITS = PROGRAM_WORD_BITS / 2;

  logic [PROGRAM_BITS-1:0]      ram_address;
  logic [PROGRAM_WORD_BITS-1:0] ram_word;
  slot_t                        internal_slot;
  logic [PROGRAM_WORD_BITS-1:0] internal_word;
  logic                         e1_clk;

  // both macros read the granted entry, or both take the staged word
  assign ram_address = program_write ? control_program_index : grant_program;

  salu_program_ram u_program_ram0 (
    .clk          (clk),
    .enable       (program_enable),
    .write_enable (program_write),
    .address      (ram_address),
    .write_data   (control_program_word[HALF_BITS-1:0]),
    .read_data    (ram_word[HALF_BITS-1:0])
  );

  salu_program_ram u_program_ram1 (
    .clk          (clk),
    .enable       (program_enable),
    .write_enable (program_write),
    .address      (ram_address),
    .write_data   (control_program_word[PROGRAM_WORD_BITS-1:HALF_BITS]),
    .read_data    (ram_word[PROGRAM_WORD_BITS-1:HALF_BITS])
  );

  // fixed programs of array access and clear
  always_comb begin
    internal_slot = '0;
    internal_slot.enable = ~e0_clear;
    internal_slot.array = control_array;
    internal_slot.cond_op = COND_TRUE;
    internal_slot.true_op = e0_write ? UPDATE_SET_A : UPDATE_KEEP;
    internal_slot.false_op = UPDATE_KEEP;
    internal_slot.select_a = e0_write ? SELECT_IMMEDIATE : 3'd0;
    internal_slot.truth_table = '1;
    internal_slot.immediate = control_data;
  end

  assign internal_word = {{(PROGRAM_WORD_BITS - SLOT_BITS){1'b0}}, internal_slot};

  // E1 program word
  salu_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (e0_valid),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_program_word <= e0_request ? ram_word : internal_word;
  end

endmodule
