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

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LOCAL_BITS = (ARRAYS_PER_BANK > 1) ? $clog2(ARRAYS_PER_BANK) : 1;

  // resets
  logic                                 core_rst_n;
  logic                                 core_in_reset;
  logic                                 bank_rst_n [BANKS];
  logic                                 axi_domain_rst_n;

  // request buffer and scheduler
  logic                                 arrival_valid;
  logic [INDEX_BITS-1:0]                arrival_index;
  logic [CREDITS-1:0]                   entry_write;
  logic                                 arrival_wait;
  logic [INDEX_BITS-1:0]                entry_index [CREDITS];
  logic [PROGRAM_BITS-1:0]              entry_program [CREDITS];
  logic                                 program_enable;
  logic                                 program_write;
  logic [PROGRAM_BITS-1:0]              grant_program;

  // E0 and E1
  logic                                 e0_valid;
  logic                                 e0_request;
  logic                                 e0_read;
  logic                                 e0_write;
  logic                                 e0_clear;
  logic [CREDITS-1:0]                   e0_entry;
  logic [INDEX_BITS-1:0]                e0_index;
  logic                                 e1_valid;
  logic                                 e1_clear;
  logic [INDEX_BITS-1:0]                e1_index;
  logic [OPERAND_BITS-1:0]              e1_operand;
  logic [TAG_BITS-1:0]                  e1_tag;
  logic [PROGRAM_WORD_BITS-1:0]         e1_program_word;

  // issue, commit and return buses
  logic [ARRAYS_PER_BANK-1:0]           iss_enable [BANKS];
  logic [INDEX_BITS-1:0]                iss_index [BANKS];
  logic [OPERAND_BITS-1:0]              iss_operand [BANKS];
  logic [ARRAYS_PER_BANK*OP_BITS-1:0]   iss_op [BANKS];
  logic [ARRAYS_PER_BANK*DATA_BITS-1:0] iss_immediate [BANKS];
  logic                                 cmt_commit [BANKS];
  logic [ARRAYS_PER_BANK*DATA_BITS-1:0] rtn_value [BANKS];
  logic [ARRAYS_PER_BANK-1:0]           rtn_cond [BANKS];

  // context taps
  logic                                 e6_valid;
  logic [BANKS-1:0]                     e6_bank_used;
  logic                                 e7_valid;
  logic [SLOTS-1:0]                     e7_enable;
  logic [ARRAY_FIELD_BITS-1:0]          e7_array [SLOTS];
  logic [BANK_BITS-1:0]                 e7_bank [SLOTS];
  logic [LOCAL_BITS-1:0]                e7_local [SLOTS];
  logic [15:0]                          e7_truth_table;
  logic                                 e8_valid;
  logic                                 e8_request;
  logic                                 e8_read;
  logic [SLOTS-1:0]                     e8_enable;
  logic [BANK_BITS-1:0]                 e8_bank [SLOTS];
  logic [TAG_BITS-1:0]                  e8_tag;
  logic                                 e8_predicate;
  logic                                 e9_write;
  logic                                 flight_empty;
  logic [SLOTS*DATA_BITS-1:0]           slot_value;

  // control
  logic                                 control_program_pending;
  logic                                 control_access_pending;
  logic                                 control_access_write;
  logic                                 control_force;
  logic [INDEX_BITS-1:0]                control_index;
  logic                                 control_granted;
  logic                                 clear_active;
  logic                                 clear_issue;
  logic [INDEX_BITS-1:0]                clear_index;
  logic [PROGRAM_BITS-1:0]              control_program_index;
  logic [PROGRAM_WORD_BITS-1:0]         control_program_word;
  logic [ARRAY_FIELD_BITS-1:0]          control_array;
  logic [DATA_BITS-1:0]                 control_data;
  logic                                 answer_toggle;
  logic                                 answer_error;
  logic                                 core_busy;
  logic [DATA_BITS-1:0]                 core_read_data;
  logic                                 command_toggle;
  logic                                 command_program;
  logic                                 command_access;
  logic                                 command_access_write;
  logic [PROGRAM_BITS-1:0]              command_program_index;
  logic [PROGRAM_WORD_BITS-1:0]         command_program_word;
  logic [INDEX_BITS-1:0]                command_index;
  logic [ARRAY_FIELD_BITS-1:0]          command_array;
  logic [DATA_BITS-1:0]                 command_data;
  logic [AXI_DATA_BITS-1:0]             count_transactions;
  logic [AXI_DATA_BITS-1:0]             count_commits;
  logic [AXI_DATA_BITS-1:0]             count_aborts;
  logic [AXI_DATA_BITS-1:0]             count_lock_waits;

  salu_reset_control u_reset_control (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .core_in_reset    (core_in_reset),
    .bank_rst_n       (bank_rst_n),
    .axi_domain_rst_n (axi_domain_rst_n)
  );

  salu_request_buffer u_request_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_index     (req_index),
    .req_program   (req_program),
    .req_operand   (req_operand),
    .req_tag       (req_tag),
    .req_credit    (req_credit),
    .arrival_valid (arrival_valid),
    .arrival_index (arrival_index),
    .entry_write   (entry_write),
    .entry_index   (entry_index),
    .entry_program (entry_program),
    .e0_request    (e0_request),
    .e0_entry      (e0_entry),
    .e1_operand    (e1_operand),
    .e1_tag        (e1_tag)
  );

  salu_scheduler u_scheduler (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .arrival_valid           (arrival_valid),
    .arrival_index           (arrival_index),
    .entry_write             (entry_write),
    .arrival_wait            (arrival_wait),
    .entry_index             (entry_index),
    .entry_program           (entry_program),
    .control_program_pending (control_program_pending),
    .control_access_pending  (control_access_pending),
    .control_access_write    (control_access_write),
    .control_force           (control_force),
    .control_index           (control_index),
    .control_granted         (control_granted),
    .clear_active            (clear_active),
    .clear_issue             (clear_issue),
    .clear_index             (clear_index),
    .program_enable          (program_enable),
    .program_write           (program_write),
    .grant_program           (grant_program),
    .e0_valid                (e0_valid),
    .e0_request              (e0_request),
    .e0_read                 (e0_read),
    .e0_write                (e0_write),
    .e0_clear                (e0_clear),
    .e0_entry                (e0_entry),
    .e0_index                (e0_index)
  );

  salu_program_table u_program_table (
    .clk                   (clk),
    .scan_en               (scan_en),
    .program_enable        (program_enable),
    .program_write         (program_write),
    .grant_program         (grant_program),
    .control_program_index (control_program_index),
    .control_program_word  (control_program_word),
    .control_array         (control_array),
    .control_data          (control_data),
    .e0_valid              (e0_valid),
    .e0_request            (e0_request),
    .e0_write              (e0_write),
    .e0_clear              (e0_clear),
    .e1_program_word       (e1_program_word)
  );

  salu_packet_context u_packet_context (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .e0_valid        (e0_valid),
    .e0_request      (e0_request),
    .e0_read         (e0_read),
    .e0_write        (e0_write),
    .e0_clear        (e0_clear),
    .e0_index        (e0_index),
    .e1_valid        (e1_valid),
    .e1_clear        (e1_clear),
    .e1_index        (e1_index),
    .e1_tag          (e1_tag),
    .e1_program_word (e1_program_word),
    .e6_valid        (e6_valid),
    .e6_bank_used    (e6_bank_used),
    .e7_valid        (e7_valid),
    .e7_enable       (e7_enable),
    .e7_array        (e7_array),
    .e7_bank         (e7_bank),
    .e7_local        (e7_local),
    .e7_truth_table  (e7_truth_table),
    .e8_valid        (e8_valid),
    .e8_request      (e8_request),
    .e8_read         (e8_read),
    .e8_enable       (e8_enable),
    .e8_bank         (e8_bank),
    .e8_tag          (e8_tag),
    .e9_write        (e9_write),
    .flight_empty    (flight_empty)
  );

  salu_slot_decoder u_slot_decoder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .e1_valid        (e1_valid),
    .e1_clear        (e1_clear),
    .e1_index        (e1_index),
    .e1_operand      (e1_operand),
    .e1_program_word (e1_program_word),
    .iss_enable      (iss_enable),
    .iss_index       (iss_index),
    .iss_operand     (iss_operand),
    .iss_op          (iss_op),
    .iss_immediate   (iss_immediate)
  );

  // bank 0 north-west, 1 north-east, 2 south-west, 3 south-east
  salu_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out      (scan_out[0*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .iss_enable    (iss_enable[0]),
    .iss_index     (iss_index[0]),
    .iss_operand   (iss_operand[0]),
    .iss_op        (iss_op[0]),
    .iss_immediate (iss_immediate[0]),
    .cmt_commit    (cmt_commit[0]),
    .rtn_value     (rtn_value[0]),
    .rtn_cond      (rtn_cond[0])
  );

  salu_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out      (scan_out[1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .iss_enable    (iss_enable[1]),
    .iss_index     (iss_index[1]),
    .iss_operand   (iss_operand[1]),
    .iss_op        (iss_op[1]),
    .iss_immediate (iss_immediate[1]),
    .cmt_commit    (cmt_commit[1]),
    .rtn_value     (rtn_value[1]),
    .rtn_cond      (rtn_cond[1])
  );

  salu_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out      (scan_out[2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .iss_enable    (iss_enable[2]),
    .iss_index     (iss_index[2]),
    .iss_operand   (iss_operand[2]),
    .iss_op        (iss_op[2]),
    .iss_immediate (iss_immediate[2]),
    .cmt_commit    (cmt_commit[2]),
    .rtn_value     (rtn_value[2]),
    .rtn_cond      (rtn_cond[2])
  );

  salu_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out      (scan_out[3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .iss_enable    (iss_enable[3]),
    .iss_index     (iss_index[3]),
    .iss_operand   (iss_operand[3]),
    .iss_op        (iss_op[3]),
    .iss_immediate (iss_immediate[3]),
    .cmt_commit    (cmt_commit[3]),
    .rtn_value     (rtn_value[3]),
    .rtn_cond      (rtn_cond[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:BANKS*SCAN_CHAINS_BANK] = '0;

  salu_return_path u_return_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rtn_value      (rtn_value),
    .rtn_cond       (rtn_cond),
    .e6_valid       (e6_valid),
    .e6_bank_used   (e6_bank_used),
    .e7_valid       (e7_valid),
    .e7_enable      (e7_enable),
    .e7_array       (e7_array),
    .e7_bank        (e7_bank),
    .e7_local       (e7_local),
    .e7_truth_table (e7_truth_table),
    .e8_enable      (e8_enable),
    .e8_bank        (e8_bank),
    .cmt_commit     (cmt_commit),
    .e8_predicate   (e8_predicate),
    .slot_value     (slot_value)
  );

  salu_result_stage u_result_stage (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .e8_valid     (e8_valid),
    .e8_request   (e8_request),
    .e8_predicate (e8_predicate),
    .e8_tag       (e8_tag),
    .slot_value   (slot_value),
    .res_valid    (res_valid),
    .res_value    (res_value),
    .res_tag      (res_tag),
    .res_commit   (res_commit)
  );

  salu_event_counters u_event_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .result_sent        (e8_valid & e8_request),
    .result_commit      (e8_predicate),
    .arrival_wait       (arrival_wait),
    .count_transactions (count_transactions),
    .count_commits      (count_commits),
    .count_aborts       (count_aborts),
    .count_lock_waits   (count_lock_waits)
  );

  salu_control_core u_control_core (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .axi_rst_n               (axi_domain_rst_n),
    .command_toggle          (command_toggle),
    .command_program         (command_program),
    .command_access          (command_access),
    .command_access_write    (command_access_write),
    .command_program_index   (command_program_index),
    .command_program_word    (command_program_word),
    .command_index           (command_index),
    .command_array           (command_array),
    .command_data            (command_data),
    .answer_toggle           (answer_toggle),
    .answer_error            (answer_error),
    .busy                    (core_busy),
    .clear_active            (clear_active),
    .read_data               (core_read_data),
    .control_program_pending (control_program_pending),
    .control_access_pending  (control_access_pending),
    .control_access_write    (control_access_write),
    .control_force           (control_force),
    .control_index           (control_index),
    .control_granted         (control_granted),
    .clear_issue             (clear_issue),
    .clear_index             (clear_index),
    .flight_empty            (flight_empty),
    .control_program_index   (control_program_index),
    .control_program_word    (control_program_word),
    .control_array           (control_array),
    .control_data            (control_data),
    .e8_valid                (e8_valid),
    .e8_read                 (e8_read),
    .slot0_value             (slot_value[DATA_BITS-1:0]),
    .e9_write                (e9_write)
  );

  salu_control_port u_control_port (
    .axi_clk              (axi_clk),
    .rst_n                (axi_domain_rst_n),
    .scan_en              (scan_en),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .core_in_reset        (core_in_reset),
    .core_busy            (core_busy),
    .core_clear_active    (clear_active),
    .answer_toggle        (answer_toggle),
    .answer_error         (answer_error),
    .core_read_data       (core_read_data),
    .count_transactions   (count_transactions),
    .count_commits        (count_commits),
    .count_aborts         (count_aborts),
    .count_lock_waits     (count_lock_waits),
    .command_toggle       (command_toggle),
    .command_program      (command_program),
    .command_access       (command_access),
    .command_access_write (command_access_write),
    .program_index        (command_program_index),
    .program_stage        (command_program_word),
    .array_index          (command_index),
    .array_number         (command_array),
    .write_data           (command_data)
  );

endmodule
