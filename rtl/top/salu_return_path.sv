module salu_return_path
  import salu_pkg::*;
#(
  parameter int BANK_BITS = $clog2(BANKS),
  parameter int LOCAL_BITS = (ARRAYS_PER_BANK > 1) ? $clog2(ARRAYS_PER_BANK) : 1
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // return buses
  input  logic [ARRAYS_PER_BANK*DATA_BITS-1:0] rtn_value [BANKS],
  input  logic [ARRAYS_PER_BANK-1:0]           rtn_cond [BANKS],

  // context
  input  logic                                 e6_valid,
  input  logic [BANKS-1:0]                     e6_bank_used,
  input  logic                                 e7_valid,
  input  logic [SLOTS-1:0]                     e7_enable,
  input  logic [ARRAY_FIELD_BITS-1:0]          e7_array [SLOTS],
  input  logic [BANK_BITS-1:0]                 e7_bank [SLOTS],
  input  logic [LOCAL_BITS-1:0]                e7_local [SLOTS],
  input  logic [15:0]                          e7_truth_table,
  input  logic [SLOTS-1:0]                     e8_enable,
  input  logic [BANK_BITS-1:0]                 e8_bank [SLOTS],

  // E8 commit broadcast, one register per bank
  output logic                                 cmt_commit [BANKS],
  output logic                                 e8_predicate,

  // E9 slot values, ahead of the result registers
  output logic [SLOTS*DATA_BITS-1:0]           slot_value
);

  logic [DATA_BITS-1:0]       capture_value [BANKS][ARRAYS_PER_BANK];
  logic [ARRAYS-1:0]          capture_cond;
  logic [SLOTS-1:0]           condition;
  logic                       predicate;
  logic [DATA_BITS-1:0]       select_value [SLOTS][BANKS];

  // E7 capture at each bank's pin edge
  for (genvar b = 0; b < BANKS; b++) begin : g_capture
    logic                                 capture_clk;
    logic [ARRAYS_PER_BANK*DATA_BITS-1:0] captured;

    salu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (e6_valid & e6_bank_used[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= rtn_value[b];
    end

    for (genvar j = 0; j < ARRAYS_PER_BANK; j++) begin : g_array
      assign capture_value[b][j] = captured[j*DATA_BITS +: DATA_BITS];
    end

    always_ff @(posedge clk) begin
      capture_cond[b*ARRAYS_PER_BANK +: ARRAYS_PER_BANK] <= rtn_cond[b];
    end
  end

  // predicate over the slot conditions
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      condition[k] = 1'b0;
      for (int a = 0; a < ARRAYS; a++) begin
        condition[k] = condition[k] | (e7_enable[k] & (e7_array[k] == ARRAY_FIELD_BITS'(a)) & capture_cond[a]);
      end
    end
  end

  assign predicate = e7_valid & e7_truth_table[condition];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e8_predicate <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        cmt_commit[b] <= 1'b0;
      end
    end else begin
      e8_predicate <= predicate;
      for (int b = 0; b < BANKS; b++) begin
        cmt_commit[b] <= predicate;
      end
    end
  end

  // return select stage 1 within each bank's region
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic                 select_clk;
      logic [DATA_BITS-1:0] local_value;
      logic [DATA_BITS-1:0] selected;

      always_comb begin
        local_value = '0;
        for (int j = 0; j < ARRAYS_PER_BANK; j++) begin
          local_value = local_value | ((e7_local[k] == LOCAL_BITS'(j)) ? capture_value[b][j] : '0);
        end
      end

      salu_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (e7_valid & e7_enable[k] & (e7_bank[k] == BANK_BITS'(b))),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
      );

      always_ff @(posedge select_clk) begin
        selected <= local_value;
      end

      assign select_value[k][b] = selected;
    end
  end

  // return select stage 2 across banks
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_value[k*DATA_BITS +: DATA_BITS] = e8_enable[k] ? select_value[k][e8_bank[k]] : '0;
    end
  end

endmodule
