`timescale 1ns / 1ps

module gate_top_tb;
  import salu_pkg::*;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_PROG_INDEX = 16'h0010;
  localparam logic [15:0] ADDRESS_PROG_WRITE = 16'h0014;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h0038;
  localparam logic [15:0] ADDRESS_COUNT_TXN = 16'h0040;
  localparam logic [15:0] ADDRESS_PROG_STAGE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h5341_4c55;
  localparam logic [1:0] OKAY = 2'b00;

  // a reset reaches the registers at the fifth edge that samples it
  localparam int RESET_REACH = 2 + RESET_PIPELINE_DEPTH + 1;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 400;
  localparam int AXI_TIMEOUT = 2000;
  localparam int RESULT_TIMEOUT = 200;
  localparam int MAX_REPORTS = 20;

  // clocks: axi_clk rises with every other clk rising edge
  real period_ns;
  logic clk;
  logic axi_clk;
  longint cycle;
  longint axi_cycle;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    axi_cycle = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      if (axi_clk) axi_cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design under test
  logic rst_n;
  logic axi_rst_n;
  logic req_valid;
  logic [INDEX_BITS-1:0] req_index;
  logic [PROGRAM_BITS-1:0] req_program;
  logic [OPERAND_BITS-1:0] req_operand;
  logic [TAG_BITS-1:0] req_tag;
  logic req_credit;
  logic res_valid;
  logic [SLOTS*DATA_BITS-1:0] res_value;
  logic [TAG_BITS-1:0] res_tag;
  logic res_commit;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [AXI_ADDRESS_BITS-1:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [AXI_ADDRESS_BITS-1:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [AXI_DATA_BITS-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  salu dut (.*);

  // lock_probe, capture_probe[BANKS] and write_probe[BANKS], found in the netlists by name
  `include "gate_latency_probes.svh"

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("cycle %0d: %s", cycle, message);
  endfunction

  // a run that has gone wrong everywhere stops early, since unknowns make it slow
  always @(negedge clk) begin
    if (errors >= MAX_REPORTS) begin
      $error("stopped after %0d errors", errors);
      $display("GATE FAIL");
      $finish(0);
    end
  end

  // outputs: control outputs always, data outputs while their valid is 1
  longint core_reset_edge;
  longint axi_reset_edge;
  bit core_watch;
  bit axi_watch;
  longint core_checks;
  longint axi_checks;

  always @(negedge clk) begin
    if (core_watch && cycle >= core_reset_edge + RESET_REACH) begin
      core_checks++;
      if ($isunknown({req_credit, res_valid, res_commit})) begin
        fail($sformatf("unknown core output: req_credit %b res_valid %b res_commit %b", req_credit, res_valid,
                       res_commit));
      end
      if (res_valid === 1'b1 && $isunknown({res_value, res_tag})) fail("unknown result value or tag");
      if (rst_n !== 1'b1 && {req_credit, res_valid} !== 2'b00) fail("credit or result while the core is in reset");
    end
    if (axi_watch && axi_cycle >= axi_reset_edge + RESET_REACH) begin
      logic [4:0] handshake;
      handshake = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      axi_checks++;
      if ($isunknown({handshake, s_axi_bresp, s_axi_rresp})) begin
        fail($sformatf("unknown control port output: handshake %b bresp %b rresp %b", handshake, s_axi_bresp,
                       s_axi_rresp));
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) fail("unknown read data");
      if (axi_rst_n !== 1'b1 && handshake !== 5'b0) begin
        fail($sformatf("handshake %b while the control port is in reset", handshake));
      end
    end
  end

  // request link: the sender's credits and the results
  int credits;
  longint request_edge;
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    logic [SLOTS*DATA_BITS-1:0] value;
    logic commit;
    longint edge_count;
  } result_t;
  result_t results [$];

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      credits = 0;
    end else if (req_credit === 1'b1) begin
      credits++;
    end
    if (res_valid === 1'b1) results.push_back('{res_tag, res_value, res_commit, cycle});
  end

  task automatic send_request(int index, int entry, logic [OPERAND_BITS-1:0] operand, logic [TAG_BITS-1:0] tag);
    int waited = 0;
    @(negedge clk);
    while (credits == 0) begin
      if (++waited > RESULT_TIMEOUT) begin
        fail("no credit to send a request");
        return;
      end
      @(negedge clk);
    end
    credits--;
    req_valid = 1'b1;
    req_index = INDEX_BITS'(index);
    req_program = PROGRAM_BITS'(entry);
    req_operand = operand;
    req_tag = tag;
    request_edge = cycle + 1;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_result(output result_t result);
    int waited = 0;
    while (results.size() == 0) begin
      if (++waited > RESULT_TIMEOUT) begin
        fail("no result");
        result = '{'x, 'x, 'x, -1};
        return;
      end
      @(negedge clk);
    end
    result = results.pop_front();
  endtask

  // control port master: inputs change half a core cycle after an axi_clk rising edge, outputs are
  // sampled half a core cycle before the next one
  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    longint start = cycle;
    axi_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    do begin
      axi_sample_point();
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not taken", address));
        return;
      end
    end while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      axi_sample_point();
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %h", address));
        return;
      end
    end
    if (s_axi_bresp !== OKAY) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
    axi_drive_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    longint start = cycle;
    data = 'x;
    axi_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do begin
      axi_sample_point();
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        return;
      end
    end while (s_axi_arready !== 1'b1);
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      axi_sample_point();
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("no read data from %h", address));
        return;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    axi_drive_point();
    s_axi_rready = 1'b0;
  endtask

  // programs: slot k names an array, its condition is TRUE and it writes operand k
  function automatic logic [PROGRAM_WORD_BITS-1:0] write_program(int arrays [SLOTS]);
    logic [PROGRAM_WORD_BITS-1:0] word = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_t slot = '0;
      if (arrays[k] >= 0) begin
        slot.enable = 1'b1;
        slot.array = ARRAY_FIELD_BITS'(arrays[k]);
        slot.cond_op = COND_TRUE;
        slot.true_op = UPDATE_SET_A;
        slot.false_op = UPDATE_KEEP;
        slot.select_a = 3'(k);
        slot.result_new = 1'b1;
      end
      if (k == 0) slot.truth_table = 16'hffff;
      word[SLOT_BITS*k +: SLOT_BITS] = slot;
    end
    return word;
  endfunction

  task automatic load_program(int entry, logic [PROGRAM_WORD_BITS-1:0] word);
    for (int w = 0; w < PROGRAM_WORD_BITS / AXI_DATA_BITS; w++) begin
      axi_write(ADDRESS_PROG_STAGE + 16'(4 * w), word[AXI_DATA_BITS*w +: AXI_DATA_BITS]);
    end
    axi_write(ADDRESS_PROG_INDEX, 32'(entry));
    axi_write(ADDRESS_PROG_WRITE, 32'h0);
  endtask

  // both resets from time 0, held past the specification's minimum of 8 cycles of each clock
  task automatic reset_and_start();
    logic [31:0] data;
    int polls = 0;
    core_reset_edge = cycle + 1;
    axi_reset_edge = axi_cycle + 1;
    core_watch = 1;
    axi_watch = 1;

    // the registers start unknown, so the outputs do too
    @(negedge clk);
    if (!$isunknown({req_credit, res_valid, s_axi_awready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("outputs known after the first edge, so the run did not start from unknown");
    end
    repeat (RESET_CYCLES - 1) @(negedge clk);
    axi_drive_point();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("cycle %0d: resets released", cycle);

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("cycle %0d: %0d credits after %0d idle cycles", cycle, credits, IDLE_CYCLES);
    if (credits != CREDITS) fail($sformatf("%0d credits after reset, expected %0d", credits, CREDITS));
    axi_read(ADDRESS_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    do begin
      axi_read(ADDRESS_STATUS, data);
    end while (data[2] !== 1'b0 && ++polls < 100);
    if (data !== 32'h0) fail($sformatf("STATUS reads %h", data));
    axi_write(ADDRESS_CLEAR, 32'h0);
    $display("cycle %0d: arrays cleared", cycle);
  endtask

  // four_state: idle after reset, then a few requests on every bank
  task automatic test_four_state();
    int arrays [SLOTS];
    result_t result;
    logic [31:0] data;
    int sent = 0;
    for (int k = 0; k < SLOTS; k++) arrays[k] = k * ARRAYS_PER_BANK + k % ARRAYS_PER_BANK;
    load_program(1, write_program(arrays));
    for (int r = 0; r < 12; r++) begin
      logic [OPERAND_BITS-1:0] operand;
      for (int w = 0; w < OPERAND_BITS / 32; w++) operand[32*w +: 32] = $urandom;
      send_request(r % 5, 1, operand, TAG_BITS'(32'h7a9_0000 + r));
      sent++;
    end
    for (int r = 0; r < sent; r++) begin
      wait_result(result);
      if (result.tag !== TAG_BITS'(32'h7a9_0000 + r)) fail($sformatf("result %0d carries tag %h", r, result.tag));
      if (result.commit !== 1'b1) fail($sformatf("result %0d commit %b", r, result.commit));
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    axi_read(ADDRESS_COUNT_TXN, data);
    if (data !== 32'(sent)) fail($sformatf("COUNT_TXN reads %h after %0d requests", data, sent));
    $display("%0d requests and results", sent);
  endtask

  // latency: lock insert to each bank's return capture and macro write enable
  logic [LOCK_PROBES-1:0] lock_rest;
  logic [LOCK_PROBES-1:0] lock_last;
  logic [CAPTURE_PROBES-1:0] capture_last [BANKS];
  bit measuring;
  longint insert_edges [$];
  longint capture_edges [BANKS][$];
  longint write_edges [BANKS][$];

  // a probe read mid-cycle shows the state after the edge before it; a write enable seen there
  // is sampled by the macro at the next edge
  always @(negedge clk) begin
    if (measuring) begin
      if ($isunknown(lock_probe)) fail("lock table valid bits unknown");
      for (int s = 0; s < LOCK_PROBES; s++) begin
        if (lock_probe[s] !== lock_rest[s] && lock_probe[s] !== lock_last[s]) insert_edges.push_back(cycle);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (capture_probe[b] !== capture_last[b]) capture_edges[b].push_back(cycle);
        if (|write_probe[b] === 1'b1) write_edges[b].push_back(cycle + 1);
        if ($isunknown(write_probe[b])) fail($sformatf("bank %0d write enables unknown", b));
        capture_last[b] = capture_probe[b];
      end
    end
    lock_last = lock_probe;
  end

  task automatic test_latency();
    int read_bound = READ_LATENCY_BOUND;
    int write_bound = WRITE_LATENCY_BOUND;
    int read_latency [BANKS][$];
    int write_latency [BANKS][$];
    int tag = 0;
    void'($value$plusargs("read_bound=%d", read_bound));
    void'($value$plusargs("write_bound=%d", write_bound));

    for (int j = 0; j < ARRAYS_PER_BANK; j++) begin
      int arrays [SLOTS];
      for (int b = 0; b < BANKS; b++) arrays[b] = b * ARRAYS_PER_BANK + j;
      load_program(j, write_program(arrays));
    end

    // nothing in flight: the lock table's idle state
    repeat (16) @(negedge clk);
    lock_rest = lock_probe;
    for (int b = 0; b < BANKS; b++) capture_last[b] = capture_probe[b];
    measuring = 1;

    // one transaction at a time on each local array, one index in each macro
    for (int j = 0; j < ARRAYS_PER_BANK; j++) begin
      for (int m = 0; m < MACROS_PER_ARRAY; m++) begin
        logic [OPERAND_BITS-1:0] operand;
        result_t result;
        int index = m * (ENTRIES / MACROS_PER_ARRAY) + 3 * j + 1;
        for (int w = 0; w < OPERAND_BITS / 32; w++) operand[32*w +: 32] = {16'(tag), 16'(w)} ^ $urandom;
        insert_edges.delete();
        foreach (capture_edges[b]) capture_edges[b].delete();
        foreach (write_edges[b]) write_edges[b].delete();

        send_request(index, j, operand, TAG_BITS'(tag));
        wait_result(result);
        repeat (WRITE_LATENCY_BOUND) @(negedge clk);

        if (result.commit !== 1'b1 || result.value !== operand) begin
          fail($sformatf("transaction %0d on local array %0d: commit %b, value differs from the operands", tag, j,
                         result.commit));
        end
        if (insert_edges.size() != 1) begin
          fail($sformatf("transaction %0d: %0d lock inserts seen, expected 1", tag, insert_edges.size()));
        end else if (result.edge_count - insert_edges[0] != STAGE_RESULT) begin
          fail($sformatf("transaction %0d: result at edge %0d, %0d edges after the lock insert", tag, result.edge_count,
                         result.edge_count - insert_edges[0]));
        end else begin
          if (tag == 0 && capture_edges[0].size() > 0 && write_edges[0].size() > 0) begin
            $display("transaction 0 edges: request %0d, lock insert %0d, bank 0 capture %0d and write %0d, result %0d",
                     request_edge, insert_edges[0], capture_edges[0][0], write_edges[0][0], result.edge_count);
          end
          for (int b = 0; b < BANKS; b++) begin
            if (capture_edges[b].size() != 1 || write_edges[b].size() != 1) begin
              fail($sformatf("transaction %0d bank %0d: %0d captures and %0d write edges, expected 1 each", tag, b,
                             capture_edges[b].size(), write_edges[b].size()));
            end else begin
              read_latency[b].push_back(int'(capture_edges[b][0] - insert_edges[0]));
              write_latency[b].push_back(int'(write_edges[b][0] - insert_edges[0]));
            end
          end
        end
        tag++;
      end
    end
    measuring = 0;

    for (int b = 0; b < BANKS; b++) begin
      int read_sorted [$] = read_latency[b];
      int write_sorted [$] = write_latency[b];
      read_sorted.sort();
      write_sorted.sort();
      if (read_sorted.size() == 0 || write_sorted.size() == 0) begin
        fail($sformatf("bank %0d never measured", b));
        continue;
      end
      $display("bank %0d: %0d transactions, read %0d to %0d cycles, write %0d to %0d cycles", b, read_sorted.size(),
               read_sorted[0], read_sorted[$], write_sorted[0], write_sorted[$]);
      $display("FIGURE read_latency_cycles bank=%0d %0d", b, read_sorted[$]);
      $display("FIGURE write_latency_cycles bank=%0d %0d", b, write_sorted[$]);
      if (read_sorted[$] > read_bound) begin
        fail($sformatf("bank %0d read latency %0d over %0d", b, read_sorted[$], read_bound));
      end
      if (write_sorted[$] > write_bound) begin
        fail($sformatf("bank %0d write latency %0d over %0d", b, write_sorted[$], write_bound));
      end
      if (read_sorted[0] != STAGE_RETURN_CAPTURE || read_sorted[$] != STAGE_RETURN_CAPTURE) begin
        fail($sformatf("bank %0d return captured off E%0d", b, STAGE_RETURN_CAPTURE));
      end
      if (write_sorted[0] != STAGE_WRITE || write_sorted[$] != STAGE_WRITE) begin
        fail($sformatf("bank %0d write off E%0d", b, STAGE_WRITE));
      end
    end
  endtask

  initial begin
    string test_name;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    req_valid = 1'b0;
    req_index = '0;
    req_program = '0;
    req_operand = '0;
    req_tag = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    core_watch = 0;
    axi_watch = 0;
    core_checks = 0;
    axi_checks = 0;
    measuring = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "four_state";
    $display("test %s clock %0.4f ns", test_name, period_ns);

    reset_and_start();
    case (test_name)
      "four_state": test_four_state();
      "latency": test_latency();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    $display("%0d core and %0d control port output checks, %0d errors", core_checks, axi_checks, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("GATE PASS");
    end else begin
      $error("%0d errors", errors);
      $display("GATE FAIL");
    end
    $finish(0);
  end

endmodule
