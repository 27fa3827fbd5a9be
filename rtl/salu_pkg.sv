package salu_pkg;

  // sizing
  localparam int ARRAYS_PER_BANK = 5;
  localparam int BANKS = 4;
  localparam int ARRAYS = BANKS * ARRAYS_PER_BANK;
  localparam int ARRAY_FIELD_BITS = 5;
  localparam int INDEX_BITS = 9;
  localparam int ENTRIES = 512;
  localparam int DATA_BITS = 64;
  localparam int OPERANDS = 4;
  localparam int OPERAND_BITS = OPERANDS * DATA_BITS;
  localparam int SLOTS = 4;
  localparam int PROGRAM_BITS = 6;
  localparam int PROGRAMS = 64;
  localparam int PROGRAM_WORD_BITS = 512;
  localparam int SLOT_BITS = 128;
  localparam int TAG_BITS = 32;
  localparam int CREDITS = 16;
  localparam int LOCK_ENTRIES = 32;

  // register file macros: index bits 8:7 pick the macro, 6:0 address it
  localparam int MACROS_PER_ARRAY = 4;
  localparam int MACRO_ADDRESS_BITS = 7;

  // stage offsets, in edges after the grant edge E0
  localparam int STAGE_PROGRAM = 1;
  localparam int STAGE_DECODE = 2;
  localparam int STAGE_BANK_ISSUE = 3;
  localparam int STAGE_READ_ADDRESS = 4;
  localparam int STAGE_READ_DATA = 5;
  localparam int STAGE_BANK_RETURN = 6;
  localparam int STAGE_RETURN_CAPTURE = 7;
  localparam int STAGE_PREDICATE = 8;
  localparam int STAGE_COMMIT = 9;
  localparam int STAGE_RESULT = 9;
  localparam int STAGE_WRITE = 10;
  localparam int STAGE_RELEASE = 10;
  localparam int READ_LATENCY_BOUND = 8;
  localparam int WRITE_LATENCY_BOUND = 16;

  // pending-write line: positions E6 to E9
  localparam int PENDING_DEPTH = STAGE_COMMIT - STAGE_BANK_RETURN + 1;

  // link and control timing, in core cycles
  localparam int CREDIT_START_DELAY = 64;
  localparam int CONTROL_WAIT_LIMIT = 64;
  localparam int RESET_PIPELINE_DEPTH = 2;

  // scan chains
  localparam int SCAN_CHAINS_BANK = 8;
  localparam int SCAN_CHAINS_TOP = 8;
  localparam int SCAN_CHAINS = BANKS * SCAN_CHAINS_BANK + SCAN_CHAINS_TOP;

  // control port
  localparam int AXI_ADDRESS_BITS = 16;
  localparam int AXI_DATA_BITS = 32;

  // condition operations
  localparam logic [3:0] COND_TRUE = 4'd0;
  localparam logic [3:0] COND_FALSE = 4'd1;
  localparam logic [3:0] COND_EQ = 4'd2;
  localparam logic [3:0] COND_NE = 4'd3;
  localparam logic [3:0] COND_LTU = 4'd4;
  localparam logic [3:0] COND_GEU = 4'd5;
  localparam logic [3:0] COND_LTS = 4'd6;
  localparam logic [3:0] COND_GES = 4'd7;
  localparam logic [3:0] COND_MASK_EQ = 4'd8;
  localparam logic [3:0] COND_IN_RANGE = 4'd9;

  // update operations
  localparam logic [3:0] UPDATE_KEEP = 4'd0;
  localparam logic [3:0] UPDATE_SET_A = 4'd1;
  localparam logic [3:0] UPDATE_SET_B = 4'd2;
  localparam logic [3:0] UPDATE_ADD = 4'd3;
  localparam logic [3:0] UPDATE_SUB = 4'd4;
  localparam logic [3:0] UPDATE_AND = 4'd5;
  localparam logic [3:0] UPDATE_OR = 4'd6;
  localparam logic [3:0] UPDATE_XOR = 4'd7;
  localparam logic [3:0] UPDATE_MIN = 4'd8;
  localparam logic [3:0] UPDATE_MAX = 4'd9;
  localparam logic [3:0] UPDATE_ADD_AB = 4'd10;
  localparam logic [3:0] UPDATE_CLEAR = 4'd11;
  localparam logic [3:0] UPDATE_ADD_SAT = 4'd12;

  // operand selects: 0 to 3 pick an operand, 4 to 7 the immediate
  localparam logic [2:0] SELECT_IMMEDIATE = 3'd4;

  // decoded operation of one array, as sent on the issue bus
  typedef struct packed {
    logic result_new;
    logic [2:0] select_b;
    logic [2:0] select_a;
    logic [3:0] false_op;
    logic [3:0] true_op;
    logic [3:0] cond_op;
  } array_op_t;

  localparam int OP_BITS = $bits(array_op_t);

  // one program slot, bits 127:0 of its quarter of the program word
  typedef struct packed {
    logic [63:0] immediate;
    logic [15:0] reserved_high;
    logic [15:0] truth_table;
    logic [6:0] reserved_low;
    logic result_new;
    logic [2:0] select_b;
    logic [2:0] select_a;
    logic [3:0] false_op;
    logic [3:0] true_op;
    logic [3:0] cond_op;
    logic [4:0] array;
    logic enable;
  } slot_t;

endpackage
