module salu_packet_context
  import salu_pkg::*;
#(
  parameter int BANK_BITS = $clog2(BANKS),
  parameter int LOCAL_BITS = (ARRAYS_PER_BANK > 1) ? $clog2(ARRAYS_PER_BANK) : 1
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  // E0
  input  logic                         e0_valid,
  input  logic                         e0_request,
  input  logic                         e0_read,
  input  logic                         e0_write,
  input  logic                         e0_clear,
  input  logic [INDEX_BITS-1:0]        e0_index,

  // E1
  output logic                         e1_valid,
  output logic                         e1_clear,
  output logic [INDEX_BITS-1:0]        e1_index,
  input  logic [TAG_BITS-1:0]          e1_tag,
  input  logic [PROGRAM_WORD_BITS-1:0] e1_program_word,

  // E6 for the return capture
  output logic                         e6_valid,
  output logic [BANKS-1:0]             e6_bank_used,

  // E7 for the predicate and return select stage 1
  output logic                         e7_valid,
  output logic [SLOTS-1:0]             e7_enable,
  output logic [ARRAY_FIELD_BITS-1:0]  e7_array [SLOTS],
  output logic [BANK_BITS-1:0]         e7_bank [SLOTS],
  output logic [LOCAL_BITS-1:0]        e7_local [SLOTS],
  output logic [15:0]                  e7_truth_table,

  // E8 for return select stage 2 and the result
  output logic                         e8_valid,
  output logic                         e8_request,
  output logic                         e8_read,
  output logic [SLOTS-1:0]             e8_enable,
  output logic [BANK_BITS-1:0]         e8_bank [SLOTS],
  output logic [TAG_BITS-1:0]          e8_tag,

  // E9 for the write answer
  output logic                         e9_write,

  output logic                         flight_empty
);

  localparam int LAST = STAGE_WRITE - 1;

  typedef struct packed {
    logic                                   request;
    logic                                   read;
    logic                                   write;
    logic                                   clear;
  } kind_t;

  typedef struct packed {
    logic [TAG_BITS-1:0]                    tag;
    logic [SLOTS-1:0]                       enable;
    logic [SLOTS-1:0][ARRAY_FIELD_BITS-1:0] array;
    logic [SLOTS-1:0][BANK_BITS-1:0]        bank;
    logic [SLOTS-1:0][LOCAL_BITS-1:0]       local_array;
    logic [15:0]                            truth_table;
    logic [BANKS-1:0]                       bank_used;
  } slot_map_t;

  logic      stage_valid [STAGE_PROGRAM:LAST];
  kind_t     stage_kind [STAGE_PROGRAM:LAST];
  slot_map_t stage_map [STAGE_DECODE:LAST];
  slot_t     slot [SLOTS];
  slot_map_t decoded_map;
  logic      any_valid;

  // E1 to E9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = STAGE_PROGRAM; s <= LAST; s++) begin
        stage_valid[s] <= 1'b0;
        stage_kind[s] <= '0;
      end
    end else begin
      stage_valid[STAGE_PROGRAM] <= e0_valid;
      stage_kind[STAGE_PROGRAM].request <= e0_request;
      stage_kind[STAGE_PROGRAM].read <= e0_read;
      stage_kind[STAGE_PROGRAM].write <= e0_write;
      stage_kind[STAGE_PROGRAM].clear <= e0_clear;
      for (int s = STAGE_PROGRAM + 1; s <= LAST; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_kind[s] <= stage_kind[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    e1_index <= e0_index;
  end

  assign e1_valid = stage_valid[STAGE_PROGRAM];
  assign e1_clear = stage_kind[STAGE_PROGRAM].clear;

  // slot map from the program word
  always_comb begin
    decoded_map = '0;
    decoded_map.tag = e1_tag;
    for (int k = 0; k < SLOTS; k++) begin
      slot[k] = e1_program_word[k*SLOT_BITS +: SLOT_BITS];
      decoded_map.enable[k] = slot[k].enable;
      decoded_map.array[k] = slot[k].array;
      decoded_map.bank[k] = BANK_BITS'(slot[k].array / ARRAY_FIELD_BITS'(ARRAYS_PER_BANK));
      decoded_map.local_array[k] = LOCAL_BITS'(slot[k].array % ARRAY_FIELD_BITS'(ARRAYS_PER_BANK));
    end
    decoded_map.truth_table = slot[0].truth_table;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        decoded_map.bank_used[b] = decoded_map.bank_used[b] | (decoded_map.enable[k] & (decoded_map.bank[k] == BANK_BITS'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_map[STAGE_DECODE] <= decoded_map;
    for (int s = STAGE_DECODE + 1; s <= LAST; s++) begin
      stage_map[s] <= stage_map[s-1];
    end
  end

  // taps
  assign e6_valid = stage_valid[STAGE_RETURN_CAPTURE-1];
  assign e6_bank_used = stage_map[STAGE_RETURN_CAPTURE-1].bank_used;

  assign e7_valid = stage_valid[STAGE_PREDICATE-1];
  assign e7_enable = stage_map[STAGE_PREDICATE-1].enable;
  assign e7_truth_table = stage_map[STAGE_PREDICATE-1].truth_table;

  assign e8_valid = stage_valid[STAGE_RESULT-1];
  assign e8_request = stage_kind[STAGE_RESULT-1].request;
  assign e8_read = stage_kind[STAGE_RESULT-1].read;
  assign e8_enable = stage_map[STAGE_RESULT-1].enable;
  assign e8_tag = stage_map[STAGE_RESULT-1].tag;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign e7_array[k] = stage_map[STAGE_PREDICATE-1].array[k];
    assign e7_bank[k] = stage_map[STAGE_PREDICATE-1].bank[k];
    assign e7_local[k] = stage_map[STAGE_PREDICATE-1].local_array[k];
    assign e8_bank[k] = stage_map[STAGE_RESULT-1].bank[k];
  end

  assign e9_write = stage_valid[STAGE_WRITE-1] & stage_kind[STAGE_WRITE-1].write;

  // in flight from E0 to the write at E10
  always_comb begin
    any_valid = e0_valid;
    for (int s = STAGE_PROGRAM; s <= LAST; s++) begin
      any_valid = any_valid | stage_valid[s];
    end
  end

  assign flight_empty = ~any_valid;

endmodule
