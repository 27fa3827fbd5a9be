module salu_request_buffer
  import salu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // request link
  input  logic                    req_valid,
  input  logic [INDEX_BITS-1:0]   req_index,
  input  logic [PROGRAM_BITS-1:0] req_program,
  input  logic [OPERAND_BITS-1:0] req_operand,
  input  logic [TAG_BITS-1:0]     req_tag,
  output logic                    req_credit,

  // arrival
  output logic                    arrival_valid,
  output logic [INDEX_BITS-1:0]   arrival_index,
  input  logic [CREDITS-1:0]      entry_write,

  // entries
  output logic [INDEX_BITS-1:0]   entry_index [CREDITS],
  output logic [PROGRAM_BITS-1:0] entry_program [CREDITS],

  // E0 grant and E1 data
  input  logic                    e0_request,
  input  logic [CREDITS-1:0]      e0_entry,
  output logic [OPERAND_BITS-1:0] e1_operand,
  output logic [TAG_BITS-1:0]     e1_tag
);

  localparam int DELAY_BITS = $clog2(CREDIT_START_DELAY);
  localparam int OWED_BITS = $clog2(CREDITS + 1);

  logic                    input_clk;
  logic [PROGRAM_BITS-1:0] arrival_program;
  logic [OPERAND_BITS-1:0] arrival_operand;
  logic [TAG_BITS-1:0]     arrival_tag;

  logic [OPERAND_BITS-1:0] entry_operand [CREDITS];
  logic [TAG_BITS-1:0]     entry_tag [CREDITS];

  logic                    e1_clk;
  logic [OPERAND_BITS-1:0] select_operand;
  logic [TAG_BITS-1:0]     select_tag;

  logic [DELAY_BITS-1:0]   start_count;
  logic                    start_done;
  logic                    start_now;
  logic [OWED_BITS-1:0]    credit_owed;
  logic                    credit_send;

  // input registers at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= req_valid;
    end
  end

  salu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    arrival_index <= req_index;
    arrival_program <= req_program;
    arrival_operand <= req_operand;
    arrival_tag <= req_tag;
  end

  // entries, each gated on its own write
  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    logic                    entry_clk;
    logic [INDEX_BITS-1:0]   stored_index;
    logic [PROGRAM_BITS-1:0] stored_program;
    logic [OPERAND_BITS-1:0] stored_operand;
    logic [TAG_BITS-1:0]     stored_tag;

    salu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_index <= arrival_index;
      stored_program <= arrival_program;
      stored_operand <= arrival_operand;
      stored_tag <= arrival_tag;
    end

    assign entry_index[e] = stored_index;
    assign entry_program[e] = stored_program;
    assign entry_operand[e] = stored_operand;
    assign entry_tag[e] = stored_tag;
  end

  // E1 operands and tag of the granted entry
  always_comb begin
    select_operand = '0;
    select_tag = '0;
    for (int e = 0; e < CREDITS; e++) begin
      select_operand = select_operand | (e0_entry[e] ? entry_operand[e] : '0);
      select_tag = select_tag | (e0_entry[e] ? entry_tag[e] : '0);
    end
  end

  salu_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (e0_request),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_operand <= select_operand;
    e1_tag <= select_tag;
  end

  // credit return, one pulse per grant and all credits after a reset
  assign start_now = ~start_done & (start_count == DELAY_BITS'(CREDIT_START_DELAY - 1));
  assign credit_send = (credit_owed != '0) | e0_request | start_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
      start_done <= 1'b0;
      credit_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      if (!start_done) begin
        start_count <= start_count + DELAY_BITS'(1);
      end
      if (start_now) begin
        start_done <= 1'b1;
      end
      credit_owed <= credit_owed + OWED_BITS'(e0_request) + (start_now ? OWED_BITS'(CREDITS) : '0) - OWED_BITS'(credit_send);
      req_credit <= credit_send;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the internal reset has been low at an edge, because gate-level runs
  // begin from random register states and this reset is itself a register.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | (rst_n === 1'b0);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit_owed <= OWED_BITS'(CREDITS));
`endif

endmodule
