`timescale 1ns / 1ps

module salu_tb;
  import salu_pkg::*;
  import salu_model::*;

  // control port map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_PROG_INDEX = 16'h0010;
  localparam logic [15:0] ADDRESS_PROG_WRITE = 16'h0014;
  localparam logic [15:0] ADDRESS_ARRAY_ADDR = 16'h0020;
  localparam logic [15:0] ADDRESS_ARRAY_WDATA_LO = 16'h0024;
  localparam logic [15:0] ADDRESS_ARRAY_WDATA_HI = 16'h0028;
  localparam logic [15:0] ADDRESS_ARRAY_RDATA_LO = 16'h002c;
  localparam logic [15:0] ADDRESS_ARRAY_RDATA_HI = 16'h0030;
  localparam logic [15:0] ADDRESS_ARRAY_CMD = 16'h0034;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h0038;
  localparam logic [15:0] ADDRESS_COUNT_TXN = 16'h0040;
  localparam logic [15:0] ADDRESS_COUNT_COMMIT = 16'h0044;
  localparam logic [15:0] ADDRESS_COUNT_ABORT = 16'h0048;
  localparam logic [15:0] ADDRESS_COUNT_LOCK_WAIT = 16'h004c;
  localparam logic [15:0] ADDRESS_PROG_STAGE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h5341_4c55;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] COMMAND_READ = 32'd1;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;

  // bench program entries: read and fill programs, one per group of four arrays
  localparam int GROUPS = (ARRAYS + SLOTS - 1) / SLOTS;
  localparam int READ_ENTRY = PROGRAMS - GROUPS;
  localparam int FILL_ENTRY = READ_ENTRY - GROUPS;

  // a port reset reaches the core registers at the fifth edge that samples it: two synchronizer
  // flops, the reset pipeline and the registers themselves
  localparam int RESET_REACH = 2 + RESET_PIPELINE_DEPTH + 1;
  // a request registered at edge t enters the buffer at t + 1
  localparam int ENTRY_DELAY = 1;
  localparam int RING = 8192;
  localparam int AXI_TIMEOUT = 4000;
  localparam int MAX_ERRORS = 20;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_DISTINCT = 1;
  localparam int TRAFFIC_POOL = 2;

  localparam int EVENT_WRITE = 0;
  localparam int EVENT_CLEAR = 1;
  localparam int EVENT_PROGRAM = 2;

  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int index;
    int entry;
    operands_t operands;
    longint arrival;
  } request_t;

  typedef struct {
    longint cycle;
    logic [TAG_BITS-1:0] tag;
    values_t value;
    logic commit;
    request_t request;
  } result_t;

  typedef struct {
    longint grant_edge;
    int kind;
    int array;
    int index;
    logic [DATA_BITS-1:0] value;
    int entry;
    program_word_t word;
  } model_event_t;

  // clocks
  real period_ns;
  logic clk;
  logic axi_clk;
  longint cycle;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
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
  logic pin_rst_n;
  logic pin_axi_rst_n;
  logic pin_test_mode;

  salu dut (.*, .rst_n(pin_rst_n), .axi_rst_n(pin_axi_rst_n), .test_mode(pin_test_mode));

  // the pins are copied here because Verilator schedules no design logic on a write made inside a
  // class method, where the sequences set them. The synchronizer bypass then saw a reset change
  // only at a later event.
  initial forever begin
    pin_rst_n = rst_n;
    pin_axi_rst_n = axi_rst_n;
    pin_test_mode = test_mode;
    @(rst_n, axi_rst_n, test_mode);
  end

  // run state
  string test_name;
  int seed;
  int error_count;
  longint watchdog_limit;
  salu_reference model;

  // request link bookkeeping
  request_t send_queue [$];
  request_t outstanding [logic [TAG_BITS-1:0]];
  logic [TAG_BITS-1:0] index_queue [ENTRIES][$];
  int index_unresolved [ENTRIES];
  result_t result_queue [$];
  result_t results [logic [TAG_BITS-1:0]];
  logic [TAG_BITS-1:0] next_tag;
  int sender_credits;
  bit credit_pending;
  logic sender_rst_n;
  int sender_delay;
  longint sender_release_edge;
  longint credit_stamp [RING];
  longint requests_sent;
  longint results_seen;
  longint results_checked;
  int expected_lock_wait;
  request_t entering [$];
  int drop_requests;
  bit drop_at_release;

  // traffic generator
  int traffic_mode;
  int traffic_rate;
  int traffic_programs [$];
  int pool_base;
  int pool_size;
  int distinct_next;
  bit reserved [ENTRIES];

  // model ordering
  model_event_t model_events [$];
  int hold;

  // grant predictor
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int index;
    longint entry_edge;
    bit blocked;
  } waiting_t;

  typedef struct {
    int index;
    longint release_edge;
  } lock_t;

  typedef struct {
    longint aw_edge;
    longint b_edge;
    int index;
    bit granted;
    bit cut;
  } command_t;

  bit predict_on;
  longint predict_edge;
  longint grants_predicted;
  waiting_t waiting [$];
  lock_t locks [$];
  request_t predict_arrivals [$];
  command_t commands [$];
  logic [TAG_BITS-1:0] result_tag_at [RING];
  longint result_stamp [RING];
  logic [8:0] array_index_shadow;
  logic [31:0] stage_shadow [PROGRAM_WORD_BITS / 32];

  // reset state
  bit core_monitor;
  bit core_quiet;
  longint core_reset_cycle;
  longint release_edge;
  bit startup_watch;
  int startup_count;
  longint startup_first;
  longint startup_last;
  bit axi_monitor;
  bit axi_quiet;
  longint axi_reset_cycle;

  // control port state
  bit axi_waiting_b;
  bit axi_waiting_r;
  longint axi_aw_edge;
  longint axi_ar_edge;
  longint axi_b_edge;
  longint axi_r_edge;
  int axi_aw_count;
  int commands_done;

  // reporting
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("%0d errors, run stopped", error_count);
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // request construction
  function automatic request_t make_request(int index, int entry, operands_t operands);
    request_t request;
    if (!model.program_loaded[entry]) fail($sformatf("bench uses program %0d before loading it", entry));
    request.tag = next_tag;
    next_tag = next_tag + 32'h9e37_79b1;
    request.index = index;
    request.entry = entry;
    request.operands = operands;
    request.arrival = -1;
    return request;
  endfunction

  function automatic void send(int index, int entry, operands_t operands);
    send_queue.push_back(make_request(index, entry, operands));
  endfunction

  // traffic generator, called when the send queue is empty
  function automatic void generate_traffic();
    int index;
    int tries;
    if (traffic_mode == TRAFFIC_OFF || traffic_programs.size() == 0) return;
    if (sender_credits == 0) return;
    if ($urandom_range(99) >= traffic_rate) return;
    if (traffic_mode == TRAFFIC_DISTINCT) begin
      tries = 0;
      index = distinct_next;
      while ((reserved[index] || index_unresolved[index] > 0) && tries < ENTRIES) begin
        index = (index + 1) % ENTRIES;
        tries++;
      end
      if (tries == ENTRIES) return;
      distinct_next = (index + 1) % ENTRIES;
    end else begin
      tries = 0;
      do begin
        index = (pool_base + $urandom_range(pool_size - 1)) % ENTRIES;
        tries++;
      end while (reserved[index] && tries < 64);
      if (reserved[index]) return;
    end
    send(index, traffic_programs[$urandom_range(traffic_programs.size() - 1)], stimulus::random_operands());
  endfunction

  // model events in grant order
  function automatic void add_event(model_event_t item);
    int position = model_events.size();
    while (position > 0 && model_events[position - 1].grant_edge > item.grant_edge) position--;
    model_events.insert(position, item);
  endfunction

  function automatic void apply_events(longint below);
    while (model_events.size() > 0 && model_events[0].grant_edge < below) begin
      model_event_t item = model_events.pop_front();
      case (item.kind)
        EVENT_WRITE: model.write_entry(item.array, item.index, item.value);
        EVENT_CLEAR: model.clear();
        default: void'(model.write_program(item.entry, item.word));
      endcase
    end
  endfunction

  function automatic void check_result(result_t seen);
    outcome_t expected = model.execute(seen.request.index, seen.request.entry, seen.request.operands);
    results_checked++;
    if (expected.commit !== seen.commit) begin
      fail($sformatf("tag %h index %0d program %0d: commit %b, expected %b (conditions %b)",
                     seen.tag, seen.request.index, seen.request.entry, seen.commit, expected.commit, expected.cond));
    end
    for (int k = 0; k < SLOTS; k++) begin
      logic [63:0] want = expected.value[DATA_BITS*k +: DATA_BITS];
      logic [63:0] got = seen.value[DATA_BITS*k +: DATA_BITS];
      if (want !== got) begin
        fail($sformatf("tag %h index %0d program %0d slot %0d: value %h, expected %h",
                       seen.tag, seen.request.index, seen.request.entry, k, got, want));
      end
    end
  endfunction

  function automatic void process_results();
    if (hold > 0) return;
    while (result_queue.size() > 0) begin
      result_t seen = result_queue.pop_front();
      apply_events(seen.cycle - STAGE_RESULT);
      check_result(seen);
    end
    apply_events(cycle - STAGE_RESULT + 1);
  endfunction

  function automatic void observe_result();
    logic [TAG_BITS-1:0] tag = res_tag;
    request_t request;
    result_t seen;
    longint credit_cycle;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("result with tag %h that no outstanding request carries", tag));
      return;
    end
    request = outstanding[tag];
    outstanding.delete(tag);
    index_unresolved[request.index]--;
    if (index_queue[request.index][0] != tag) begin
      fail($sformatf("tag %h on index %0d left before the older tag %h on the same index",
                     tag, request.index, index_queue[request.index][0]));
    end
    for (int i = 0; i < index_queue[request.index].size(); i++) begin
      if (index_queue[request.index][i] == tag) begin
        index_queue[request.index].delete(i);
        break;
      end
    end

    // the result register follows the grant by STAGE_RESULT edges and the credit by one
    credit_cycle = cycle - STAGE_RESULT + 1;
    if (credit_stamp[credit_cycle % RING] != credit_cycle) begin
      fail($sformatf("result for tag %h without a credit pulse %0d cycles before it", tag, STAGE_RESULT - 1));
    end
    if (cycle < request.arrival + ENTRY_DELAY + 1 + STAGE_RESULT) begin
      fail($sformatf("result for tag %h %0d cycles after its arrival", tag, cycle - request.arrival));
    end

    result_stamp[cycle % RING] = cycle;
    result_tag_at[cycle % RING] = tag;
    seen.cycle = cycle;
    seen.tag = tag;
    seen.value = res_value;
    seen.commit = res_commit;
    seen.request = request;
    result_queue.push_back(seen);
    results[tag] = seen;
    results_seen++;
  endfunction

  // a request enters the buffer one edge after its arrival edge and is blocked when an older
  // request with its index is still waiting or holds the lock there, which is when that older
  // request's result is not seen by the cycle before the entry edge
  function automatic void judge_entry();
    while (entering.size() > 0 && entering[0].arrival + ENTRY_DELAY <= cycle + 1) begin
      request_t request = entering.pop_front();
      if (outstanding.exists(request.tag) && index_queue[request.index].size() > 0 &&
          index_queue[request.index][0] != request.tag) begin
        expected_lock_wait++;
      end
    end
  endfunction

  function automatic void flush_core();
    process_results();
    if (hold > 0) fail("core reset while a control command awaits placement");
    outstanding.delete();
    send_queue.delete();
    entering.delete();
    foreach (index_queue[i]) begin
      index_queue[i].delete();
      index_unresolved[i] = 0;
    end
    model.clear_counters();
    expected_lock_wait = 0;
  endfunction

  function automatic void drive_request();
    request_t request;
    req_valid = 1'b0;
    req_index = INDEX_BITS'($urandom);
    req_program = PROGRAM_BITS'($urandom);
    req_tag = $urandom;
    for (int k = 0; k < OPERAND_BITS / 32; k++) req_operand[32*k +: 32] = $urandom;

    if (rst_n !== 1'b1) begin
      sender_rst_n = 1'b0;
      sender_credits = 0;
      credit_pending = 0;
      if (drop_requests > 0 && core_quiet) begin
        req_valid = 1'b1;
        req_program = PROGRAM_BITS'(READ_ENTRY);
        drop_requests--;
      end
      return;
    end

    // rst_n has risen, but the core logic stays in reset up to the fourth edge that samples it
    // high, so a request sampled at any of those edges must be dropped too
    if (drop_at_release && test_mode === 1'b0) begin
      if (cycle + 2 - release_edge <= RESET_REACH - 1) begin
        req_valid = 1'b1;
        req_program = PROGRAM_BITS'(READ_ENTRY);
        return;
      end
      drop_at_release = 0;
    end

    // the sender's credit counter has a reset of its own, which may end up to 32 cycles after
    // rst_n rises; a pulse sampled before then is lost to the sender
    sender_rst_n = (cycle + 1 >= sender_release_edge);
    if (!sender_rst_n) begin
      sender_credits = 0;
      credit_pending = 0;
      return;
    end

    // credits seen in one cycle are spent from the next
    sender_credits += credit_pending;
    credit_pending = 0;
    if (core_monitor && req_credit === 1'b1) credit_pending = 1;
    if (sender_credits > CREDITS) begin
      fail($sformatf("sender holds %0d credits, more than %0d", sender_credits, CREDITS));
      sender_credits = CREDITS;
    end

    if (send_queue.size() == 0) generate_traffic();
    if (send_queue.size() == 0 || sender_credits == 0) return;

    request = send_queue.pop_front();
    request.arrival = cycle + 1;
    entering.push_back(request);
    outstanding[request.tag] = request;
    index_queue[request.index].push_back(request.tag);
    index_unresolved[request.index]++;
    if (predict_on) predict_arrivals.push_back(request);
    sender_credits--;
    requests_sent++;

    req_valid = 1'b1;
    req_index = INDEX_BITS'(request.index);
    req_program = PROGRAM_BITS'(request.entry);
    req_operand = request.operands;
    req_tag = request.tag;
  endfunction

  function automatic void watch_credits();
    bit credit = (req_credit === 1'b1);
    if (credit) credit_stamp[cycle % RING] = cycle;
    if (core_quiet && credit) fail("credit pulse while the core is in reset");
    if (!startup_watch || rst_n !== 1'b1) return;
    if (startup_count == 0) begin
      if (credit) begin
        startup_first = cycle;
        if (cycle - release_edge < CREDIT_START_DELAY || cycle - release_edge > CREDIT_START_DELAY + 8) begin
          fail($sformatf("first credit %0d cycles after rst_n rose, outside 64 to 72", cycle - release_edge));
        end
        startup_count = 1;
        startup_last = cycle;
      end else if (cycle - release_edge > CREDIT_START_DELAY + 8) begin
        fail("no credit within 72 cycles of rst_n rising");
        startup_watch = 0;
      end
    end else if (credit) begin
      startup_count++;
      startup_last = cycle;
      if (startup_count == CREDITS) startup_watch = 0;
    end else begin
      fail($sformatf("start-up credits stopped after %0d, not one a cycle to 16", startup_count));
      startup_watch = 0;
    end
  endfunction

  function automatic void watch_control_port();
    logic [4:0] handshake = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    if ($isunknown(handshake)) fail($sformatf("control port handshake unknown: %b", handshake));
    if (axi_rst_n !== 1'b1 && cycle >= axi_reset_cycle + 2 * RESET_REACH) axi_quiet = 1;
    if (axi_quiet && handshake != 5'b0) begin
      fail($sformatf("control port handshake %b while in reset", handshake));
    end
    if (axi_rst_n === 1'b1 && s_axi_bvalid === 1'b1 && !axi_waiting_b) fail("bvalid with no write waiting");
    if (axi_rst_n === 1'b1 && s_axi_rvalid === 1'b1 && !axi_waiting_r) fail("rvalid with no read waiting");
  endfunction

  // The predictor replays the scheduler of the specification nine cycles behind the unit, when
  // each edge's grant is known from the result it produces: a request enters the buffer one edge
  // after its arrival, the oldest unblocked request is granted, a lock is released at E10 and
  // clears the oldest waiting request on its index. An edge without the predicted grant is given
  // to a control command in flight, whose index it then locks.
  function automatic bit index_locked(int index);
    foreach (locks[i]) if (locks[i].index == index) return 1;
    return 0;
  endfunction

  function automatic void predict_reset(bit on);
    waiting.delete();
    locks.delete();
    predict_arrivals.delete();
    predict_on = on;
    predict_edge = cycle - STAGE_RESULT + 1;
  endfunction

  function automatic void predict_one(longint e);
    int pick;
    int found;
    longint result_cycle;
    pick = -1;
    found = -1;
    result_cycle = e + STAGE_RESULT;
    foreach (waiting[i]) if (pick < 0 && !waiting[i].blocked && waiting[i].entry_edge < e) pick = i;

    // the grant at e
    if (result_stamp[result_cycle % RING] == result_cycle) begin
      foreach (waiting[i]) if (waiting[i].tag == result_tag_at[result_cycle % RING]) found = i;
      if (found < 0) begin
        fail($sformatf("grant at cycle %0d of tag %h that the predictor does not hold", e, result_tag_at[result_cycle % RING]));
      end else begin
        if (pick != found) begin
          if (pick < 0) fail($sformatf("tag %h granted at cycle %0d while blocked", waiting[found].tag, e));
          else fail($sformatf("tag %h granted at cycle %0d ahead of the older unblocked tag %h", waiting[found].tag, e,
                              waiting[pick].tag));
        end
        locks.push_back('{waiting[found].index, e + STAGE_RELEASE});
        waiting.delete(found);
        grants_predicted++;
      end
    end else if (pick >= 0) begin
      foreach (commands[c]) begin
        if (found < 0 && !commands[c].granted && commands[c].aw_edge < e &&
            (commands[c].b_edge < 0 || commands[c].b_edge >= e)) found = c;
      end
      if (found < 0) begin
        fail($sformatf("no grant at cycle %0d while tag %h waited unblocked", e, waiting[pick].tag));
      end else begin
        commands[found].granted = 1;
        if (commands[found].index >= 0) begin
          if (index_locked(commands[found].index)) begin
            fail($sformatf("array access on index %0d granted at cycle %0d while the index is locked",
                           commands[found].index, e));
          end
          locks.push_back('{commands[found].index, e + STAGE_RELEASE});
          foreach (waiting[i]) if (waiting[i].index == commands[found].index) waiting[i].blocked = 1;
        end
      end
    end

    // releases at e
    for (int l = locks.size() - 1; l >= 0; l--) begin
      if (locks[l].release_edge == e) begin
        int index;
        bit cleared;
        index = locks[l].index;
        cleared = 0;
        locks.delete(l);
        foreach (waiting[i]) begin
          if (!cleared && waiting[i].index == index) begin
            waiting[i].blocked = 0;
            cleared = 1;
          end
        end
      end
    end

    // requests entering the buffer at e
    while (predict_arrivals.size() > 0 && predict_arrivals[0].arrival + ENTRY_DELAY <= e) begin
      request_t request;
      waiting_t item;
      request = predict_arrivals.pop_front();
      item.tag = request.tag;
      item.index = request.index;
      item.entry_edge = request.arrival + ENTRY_DELAY;
      item.blocked = index_locked(request.index);
      foreach (waiting[i]) if (waiting[i].index == request.index) item.blocked = 1;
      waiting.push_back(item);
    end
  endfunction

  function automatic void predict();
    if (!predict_on) return;
    while (predict_edge <= cycle - STAGE_RESULT) begin
      predict_one(predict_edge);
      predict_edge++;
    end
  endfunction

  // control commands and the registers they use, as seen from the port
  function automatic void note_command(logic [15:0] address, longint handshake);
    command_t command;
    command.aw_edge = handshake;
    command.b_edge = -1;
    command.index = -1;
    command.granted = 0;
    command.cut = 0;
    case ({address[15:2], 2'b00})
      ADDRESS_CLEAR: predict_reset(0);
      ADDRESS_ARRAY_CMD: begin
        command.index = int'(array_index_shadow);
        commands.push_back(command);
      end
      ADDRESS_PROG_WRITE: commands.push_back(command);
      default: ;
    endcase
  endfunction

  function automatic void note_response(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                        logic [1:0] response, longint handshake);
    logic [15:0] word;
    int open;
    word = {address[15:2], 2'b00};
    open = -1;
    if (word == ADDRESS_ARRAY_CMD || word == ADDRESS_PROG_WRITE) begin
      foreach (commands[c]) if (commands[c].b_edge < 0 && !commands[c].cut) open = c;
      if (open >= 0) begin
        commands[open].b_edge = handshake;
        if (response !== OKAY) commands[open].granted = 1;
      end
    end
    if (response !== OKAY) return;
    if (word == ADDRESS_ARRAY_ADDR) begin
      if (strobe[0]) array_index_shadow[7:0] = data[7:0];
      if (strobe[1]) array_index_shadow[8] = data[8];
    end
    if (word >= ADDRESS_PROG_STAGE && word < ADDRESS_PROG_STAGE + 16'(PROGRAM_WORD_BITS / 8)) begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) stage_shadow[(word - ADDRESS_PROG_STAGE) / 4][8*b +: 8] = data[8*b +: 8];
      end
    end
  endfunction

  // a control reset clears the control side's registers and leaves any command it cut to the
  // core, which still takes a grant slot for it; the command stays open until the unit is idle
  function automatic void note_control_reset();
    array_index_shadow = '0;
    foreach (stage_shadow[w]) stage_shadow[w] = '0;
    foreach (commands[c]) if (commands[c].b_edge < 0) commands[c].cut = 1;
  endfunction

  // every cycle: outputs, scoreboard, then the next request
  always @(negedge clk) begin
    if (core_monitor) begin
      if ($isunknown({req_credit, res_valid, res_commit})) begin
        fail($sformatf("core output unknown: credit %b valid %b commit %b", req_credit, res_valid, res_commit));
      end
      if (rst_n !== 1'b1 && !core_quiet && cycle >= core_reset_cycle + RESET_REACH) begin
        core_quiet = 1;
        flush_core();
      end
      watch_credits();
      if (res_valid === 1'b1) begin
        if (core_quiet) fail("result while the core is in reset");
        else observe_result();
      end
    end
    if (axi_monitor) watch_control_port();
    judge_entry();
    predict();
    process_results();
    drive_request();
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish(0);
    end
  end

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_waiting_b = 0;
    axi_waiting_r = 0;
  endtask

  // control port master: inputs change half a core cycle after the axi_clk rising edge and
  // outputs are sampled half a core cycle before the next one
  task automatic axi_wait_drive();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_wait_sample();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // one process for each direction, so the many callers share a single copy of the handshakes
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  bit write_go;
  bit write_completed;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_go;
  bit read_completed;

  initial begin
    write_go = 0;
    forever begin
      bit address_done;
      bit data_done;
      longint start;
      wait (write_go);
      address_done = 0;
      data_done = 0;
      write_completed = 0;
      write_response = 2'bxx;
      axi_wait_drive();
      start = cycle;
      if (axi_rst_n === 1'b1) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
        s_axi_bready = 1'b1;
      end

      // loops end on flags, because a break out of a loop that waits has lost an earlier
      // assignment of a variable the loop reads in Verilator
      while (axi_rst_n === 1'b1 && s_axi_awvalid + s_axi_wvalid > 0) begin
        axi_wait_sample();
        if (axi_rst_n === 1'b1) begin
          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
            address_done = 1;
            axi_aw_edge = cycle + 1;
            axi_aw_count++;
            note_command(write_address, axi_aw_edge);
          end
          if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
          if (address_done && data_done) axi_waiting_b = 1;
          axi_wait_drive();
        end
        if (axi_rst_n === 1'b1) begin
          if (address_done) begin
            s_axi_awvalid = 1'b0;
            s_axi_awaddr = 16'($urandom);
          end
          if (data_done) begin
            s_axi_wvalid = 1'b0;
            s_axi_wdata = $urandom;
          end
          if (s_axi_awvalid + s_axi_wvalid > 0 && cycle - start > AXI_TIMEOUT) begin
            fail($sformatf("write to %h not taken", write_address));
            axi_idle();
          end
        end
      end

      while (axi_rst_n === 1'b1 && axi_waiting_b) begin
        axi_wait_sample();
        if (axi_rst_n === 1'b1 && s_axi_bvalid === 1'b1) begin
          write_response = s_axi_bresp;
          axi_b_edge = cycle + 1;
          note_response(write_address, write_data, write_strobe, write_response, axi_b_edge);
          axi_wait_drive();
          axi_waiting_b = 0;
          write_completed = (axi_rst_n === 1'b1);
        end else if (axi_rst_n === 1'b1 && cycle - start > AXI_TIMEOUT) begin
          fail($sformatf("no write response from %h", write_address));
          axi_idle();
        end
      end
      write_go = 0;
    end
  end

  initial begin
    read_go = 0;
    forever begin
      longint start;
      wait (read_go);
      read_completed = 0;
      read_response = 2'bxx;
      read_data = 'x;
      axi_wait_drive();
      start = cycle;
      if (axi_rst_n === 1'b1) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_address;
        s_axi_rready = 1'b1;
      end

      while (axi_rst_n === 1'b1 && s_axi_arvalid) begin
        axi_wait_sample();
        if (axi_rst_n === 1'b1 && s_axi_arready === 1'b1) begin
          axi_ar_edge = cycle + 1;
          axi_waiting_r = 1;
          axi_wait_drive();
          s_axi_arvalid = 1'b0;
          s_axi_araddr = 16'($urandom);
        end else if (axi_rst_n === 1'b1 && cycle - start > AXI_TIMEOUT) begin
          fail($sformatf("read of %h not taken", read_address));
          axi_idle();
        end
      end

      while (axi_rst_n === 1'b1 && axi_waiting_r) begin
        axi_wait_sample();
        if (axi_rst_n === 1'b1 && s_axi_rvalid === 1'b1) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          axi_r_edge = cycle + 1;
          axi_wait_drive();
          axi_waiting_r = 0;
          read_completed = (axi_rst_n === 1'b1);
        end else if (axi_rst_n === 1'b1 && cycle - start > AXI_TIMEOUT) begin
          fail($sformatf("no read data from %h", read_address));
          axi_idle();
        end
      end
      read_go = 0;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_go = 1;
    wait (!write_go);
    response = write_response;
    completed = write_completed;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    read_address = address;
    read_go = 1;
    wait (!read_go);
    data = read_data;
    response = read_response;
    completed = read_completed;
  endtask

  // test sequences; class methods are compiled once rather than copied into every caller
  class sequences;

    // waiting
    static task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic wait_until(longint target);
      while (cycle < target) @(negedge clk);
    endtask

    static task automatic wait_startup();
      longint start;
      start = cycle;
      while (startup_watch && cycle - start < 200) @(negedge clk);
      wait_cycles(2);
    endtask

    static task automatic drain(int limit = 4000);
      longint start;
      bit gave_up;
      start = cycle;
      gave_up = 0;
      traffic_mode = TRAFFIC_OFF;
      while (!gave_up && (send_queue.size() > 0 || outstanding.size() > 0 || result_queue.size() > 0 || hold > 0)) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%0d requests unanswered and %0d unsent after %0d cycles", outstanding.size(),
                         send_queue.size(), limit));
          foreach (outstanding[tag]) begin
            note($sformatf("unanswered tag %h index %0d arrived %0d", tag, outstanding[tag].index, outstanding[tag].arrival));
          end
          outstanding.delete();
          send_queue.delete();
          foreach (index_queue[i]) begin
            index_queue[i].delete();
            index_unresolved[i] = 0;
          end
          gave_up = 1;
        end
      end

      // credits still owed return one a cycle
      while (sender_credits + credit_pending != CREDITS && cycle - start < limit + 2 * CREDITS) @(negedge clk);
      wait_cycles(4);
      if (rst_n === 1'b1 && !startup_watch && sender_credits + credit_pending != CREDITS) begin
        fail($sformatf("sender holds %0d credits after draining, not %0d", sender_credits + credit_pending, CREDITS));
      end
      predict_start();
    endtask

    // the predictor starts over whenever the unit is idle and no command is open
    static function automatic void predict_start();
      bit open;
      open = 0;
      foreach (commands[c]) if (commands[c].b_edge < 0 && !commands[c].cut) open = 1;
      if (open || rst_n !== 1'b1 || axi_rst_n !== 1'b1 || startup_watch || outstanding.size() > 0) return;
      commands.delete();
      predict_reset(1);
    endfunction

    static task automatic wait_result(logic [TAG_BITS-1:0] tag, int limit = 2000);
      longint start;
      start = cycle;
      while (!results.exists(tag) && cycle - start < limit) @(negedge clk);
      if (!results.exists(tag)) fail($sformatf("no result for tag %h", tag));
    endtask

    // resets
    static task automatic core_reset_assert();
      rst_n = 1'b0;
      core_reset_cycle = cycle;
      predict_reset(0);
    endtask

    static task automatic core_reset_release();
      rst_n = 1'b1;
      release_edge = cycle + 1;
      sender_release_edge = release_edge + sender_delay;
      core_quiet = 0;
      startup_watch = 1;
      startup_count = 0;
    endtask

    static task automatic core_reset(int low_cycles = 10);
      core_reset_assert();
      wait_cycles(low_cycles);
      core_reset_release();
      wait_startup();
    endtask

    static task automatic axi_reset_assert();
      axi_rst_n = 1'b0;
      axi_reset_cycle = cycle;
      axi_idle();
      note_control_reset();
    endtask

    static task automatic axi_reset_release();
      axi_rst_n = 1'b1;
      axi_quiet = 0;
    endtask

    // a read of ID raised one control cycle after axi_rst_n rises, the earliest that AXI allows;
    // gives the control cycles from raising it to the first sample that sees arready, which is 2
    // when the port takes it at the first edge
    static task automatic read_after_axi_release(output int cycles);
      axi_wait_drive();
      axi_reset_assert();
      wait_cycles(16);
      axi_wait_drive();
      axi_reset_release();
      axi_wait_drive();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDRESS_ID;
      s_axi_rready = 1'b1;
      cycles = 0;
      do begin
        axi_wait_sample();
        cycles++;
      end while (s_axi_arready !== 1'b1 && cycles < 50);
      if (s_axi_arready !== 1'b1) fail("first read after a control reset not taken");
      axi_waiting_r = 1;
      axi_wait_drive();
      s_axi_arvalid = 1'b0;
      do axi_wait_sample(); while (s_axi_rvalid !== 1'b1 && cycle < 200 + axi_reset_cycle);
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== ID_VALUE) begin
        fail($sformatf("first read of ID after a control reset answered %b with %h", s_axi_rresp, s_axi_rdata));
      end
      axi_wait_drive();
      axi_waiting_r = 0;
      s_axi_rready = 1'b0;
    endtask

    // Edges of axi_clk, counted from the first that samples the change of axi_rst_n, until a held
    // read response is cut by the assertion and until a read raised with the release is taken.
    // The read is raised one control cycle sooner than AXI4-Lite allows a master, because the port
    // shows nothing of the release until it takes an access.
    static task automatic control_reset_edges(output int assertion, output int deassertion);
      longint start;
      start = cycle;
      axi_wait_drive();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDRESS_ID;
      s_axi_rready = 1'b0;
      do axi_wait_sample(); while (s_axi_arready !== 1'b1 && cycle < start + 400);
      axi_waiting_r = 1;
      axi_wait_drive();
      s_axi_arvalid = 1'b0;
      do axi_wait_sample(); while (s_axi_rvalid !== 1'b1 && cycle < start + 400);
      if (s_axi_rvalid !== 1'b1) fail("no read response to hold across a control reset");

      // response held with rready low until the reset
      axi_wait_drive();
      axi_reset_assert();
      assertion = 0;
      axi_wait_sample();
      while (s_axi_rvalid !== 1'b0 && assertion < 8) begin
        axi_wait_sample();
        assertion++;
      end
      wait_cycles(32);

      // read raised with the release
      axi_wait_drive();
      axi_reset_release();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDRESS_ID;
      s_axi_rready = 1'b1;
      deassertion = 0;
      axi_wait_sample();
      while (s_axi_arready !== 1'b1 && deassertion < 8) begin
        axi_wait_sample();
        deassertion++;
      end
      axi_waiting_r = 1;
      axi_wait_drive();
      s_axi_arvalid = 1'b0;
      do axi_wait_sample(); while (s_axi_rvalid !== 1'b1 && cycle < start + 400);
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== ID_VALUE) begin
        fail($sformatf("read of ID raised with the release answered %b with %h", s_axi_rresp, s_axi_rdata));
      end
      axi_wait_drive();
      axi_waiting_r = 0;
      s_axi_rready = 1'b0;
    endtask

    // the master holds bready and rready low for hold_cycles control cycles. Each response must stay
    // unchanged until its ready, and a read raised beside the write must wait for the write's
    // response handshake.
    static task automatic held_responses(int hold_cycles);
      logic [31:0] written;
      logic [31:0] first_data;
      logic [1:0] first_response;
      int waited;
      written = $urandom;

      note("write and read raised together, bready and rready low");
      axi_wait_drive();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = ADDRESS_ARRAY_WDATA_LO;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = written;
      s_axi_wstrb = 4'hf;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDRESS_ARRAY_WDATA_LO;
      s_axi_rready = 1'b0;
      waited = 0;
      do begin
        axi_wait_sample();
        waited++;
      end while (s_axi_awready !== 1'b1 && waited < 50);
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) fail("write with bready low not taken");
      if (s_axi_arready === 1'b1) fail("read taken in the cycle a write was taken");
      axi_waiting_b = 1;
      axi_wait_drive();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;

      // write response held
      waited = 0;
      do begin
        axi_wait_sample();
        waited++;
      end while (s_axi_bvalid !== 1'b1 && waited < 50);
      if (s_axi_bvalid !== 1'b1) fail("no write response while bready is low");
      if (s_axi_bresp !== OKAY) fail($sformatf("held write answered %b", s_axi_bresp));
      first_response = s_axi_bresp;
      for (int n = 0; n < hold_cycles; n++) begin
        axi_wait_sample();
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== first_response) begin
          fail($sformatf("write response changed to valid %b response %b before bready", s_axi_bvalid, s_axi_bresp));
        end
        if (s_axi_arready === 1'b1) fail("read taken while a write response waits for bready");
      end
      axi_wait_drive();
      s_axi_bready = 1'b1;
      axi_wait_drive();
      s_axi_bready = 1'b0;
      if (s_axi_bvalid !== 1'b0) fail("bvalid stays 1 after its handshake");
      axi_waiting_b = 0;

      // read taken after the write's handshake, then its data held
      waited = 0;
      do begin
        axi_wait_sample();
        waited++;
      end while (s_axi_arready !== 1'b1 && waited < 50);
      if (s_axi_arready !== 1'b1) fail("read not taken after the write response");
      axi_waiting_r = 1;
      axi_wait_drive();
      s_axi_arvalid = 1'b0;
      waited = 0;
      do begin
        axi_wait_sample();
        waited++;
      end while (s_axi_rvalid !== 1'b1 && waited < 50);
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== written) begin
        fail($sformatf("read with rready low answered valid %b response %b data %h, expected %h", s_axi_rvalid,
                       s_axi_rresp, s_axi_rdata, written));
      end
      first_data = s_axi_rdata;
      first_response = s_axi_rresp;
      for (int n = 0; n < hold_cycles; n++) begin
        axi_wait_sample();
        if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== first_response || s_axi_rdata !== first_data) begin
          fail($sformatf("read data changed to valid %b response %b data %h before rready", s_axi_rvalid, s_axi_rresp,
                         s_axi_rdata));
        end
      end
      axi_wait_drive();
      s_axi_rready = 1'b1;
      axi_wait_drive();
      s_axi_rready = 1'b0;
      if (s_axi_rvalid !== 1'b0) fail("rvalid stays 1 after its handshake");
      axi_waiting_r = 0;
      expect_register(ADDRESS_ARRAY_WDATA_LO, written);
    endtask

    static task automatic control_write(input logic [15:0] address, input logic [31:0] data,
                                 input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hf);
      logic [1:0] response;
      bit completed;
      axi_write(address, data, strobe, response, completed);
      if (!completed) fail($sformatf("write of %h to %h did not complete", data, address));
      else if (response !== expected) begin
        fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
      end else if (!is_command(address) && axi_b_edge != axi_aw_edge + 2) begin
        fail($sformatf("write to %h answered %0d cycles after its handshake, not in the next control cycle", address,
                       axi_b_edge - axi_aw_edge));
      end
      if (completed && response === OKAY && is_command(address)) commands_done++;
    endtask

    static function automatic bit is_command(logic [15:0] address);
      return address == ADDRESS_PROG_WRITE || address == ADDRESS_ARRAY_CMD || address == ADDRESS_CLEAR;
    endfunction

    static task automatic control_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
      logic [1:0] response;
      bit completed;
      axi_read(address, data, response, completed);
      if (!completed) fail($sformatf("read of %h did not complete", address));
      else if (response !== expected) fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
      else if (axi_r_edge != axi_ar_edge + 2) begin
        fail($sformatf("read of %h answered %0d cycles after its handshake, not in the next control cycle", address,
                       axi_r_edge - axi_ar_edge));
      end
      if (completed && response === SLVERR && data !== 32'h0) fail($sformatf("refused read of %h gave %h, not 0", address, data));
    endtask

    static task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      control_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
      end
    endtask

    // array access through the control port
    static task automatic set_array_address(int array, int index);
      control_write(ADDRESS_ARRAY_ADDR, {11'b0, 5'(array), 7'b0, 9'(index)});
    endtask

    static task automatic array_write(int array, int index, logic [63:0] value);
      set_array_address(array, index);
      control_write(ADDRESS_ARRAY_WDATA_LO, value[31:0]);
      control_write(ADDRESS_ARRAY_WDATA_HI, value[63:32]);
      control_write(ADDRESS_ARRAY_CMD, COMMAND_WRITE);
      model.write_entry(array, index, value);
    endtask

    static task automatic array_read(int array, int index);
      logic [31:0] low;
      logic [31:0] high;
      set_array_address(array, index);
      control_write(ADDRESS_ARRAY_CMD, COMMAND_READ);
      control_read(ADDRESS_ARRAY_RDATA_LO, low);
      control_read(ADDRESS_ARRAY_RDATA_HI, high);
      if ({high, low} !== model.read_entry(array, index)) begin
        fail($sformatf("array %0d index %0d read %h through the control port, expected %h", array, index,
                       {high, low}, model.read_entry(array, index)));
      end
    endtask

    // an index used by the control port is kept out of traffic and idle
    static task automatic reserve(int index);
      longint start;
      start = cycle;
      reserved[index] = 1;
      while ((index_unresolved[index] > 0 || send_queue_holds(index)) && cycle - start <= 2000) @(negedge clk);
      if (cycle - start > 2000) fail($sformatf("index %0d stays busy", index));
    endtask

    static function automatic bit send_queue_holds(int index);
      foreach (send_queue[i]) if (send_queue[i].index == index) return 1;
      return 0;
    endfunction

    // cycles without a credit pulse in [first, last]; at full load each marks a control slot
    static function automatic int credit_gaps(longint first, longint last, output longint gap);
      int count;
      string cycles;
      count = 0;
      cycles = "";
      gap = -1;
      for (longint c = first; c <= last; c++) begin
        if (credit_stamp[c % RING] != c) begin
          count++;
          gap = c;
          cycles = {cycles, $sformatf(" %0d", c)};
        end
      end
      if (count != 1) note($sformatf("cycles without a credit from %0d to %0d:%s", first, last, cycles));
      return count;
    endfunction

    // programs
    // staging words keep their value until a control reset, so only changed words are written
    static task automatic write_stage(program_word_t word);
      for (int w = 0; w < PROGRAM_WORD_BITS / 32; w++) begin
        if (word[32*w +: 32] !== stage_shadow[w]) control_write(ADDRESS_PROG_STAGE + 16'(4 * w), word[32*w +: 32]);
      end
    endtask

    // the model takes the program at once; callers keep requests using the entry out of flight
    static task automatic load_program(int entry, program_word_t word);
      bit refused;
      refused = program_refused(word);
      write_stage(word);
      control_write(ADDRESS_PROG_INDEX, 32'(entry));
      control_write(ADDRESS_PROG_WRITE, $urandom, refused ? SLVERR : OKAY);
      if (!refused) void'(model.write_program(entry, word));
    endtask

    // under full load the program write takes the single grant slot without a credit
    static task automatic load_program_under_load(int entry, program_word_t word);
      longint gap;
      int gaps;
      model_event_t item;
      write_stage(word);
      control_write(ADDRESS_PROG_INDEX, 32'(entry));
      hold++;
      control_write(ADDRESS_PROG_WRITE, $urandom);
      gaps = credit_gaps(axi_aw_edge + 1, axi_b_edge - 1, gap);
      if (gaps != 1) fail($sformatf("program write under full load left %0d cycles without a credit, expected 1", gaps));
      item.kind = EVENT_PROGRAM;
      item.grant_edge = gap - 1;
      item.entry = entry;
      item.word = word;
      add_event(item);
      hold--;
    endtask

    static task automatic load_bench_programs();
      for (int g = 0; g < GROUPS; g++) begin
        load_program(READ_ENTRY + g, stimulus::read_program(SLOTS * g));
        load_program(FILL_ENTRY + g, stimulus::fill_program(SLOTS * g));
      end
    endtask

    // clearing: grants stop for the 512 clear slots, so every result more than 256 cycles before
    // the answer was granted before the clear and every later one after it
    static task automatic clear_arrays();
      logic [1:0] response;
      bit completed;
      model_event_t item;
      hold++;
      axi_write(ADDRESS_CLEAR, $urandom, 4'hf, response, completed);
      if (!completed || response !== OKAY) fail($sformatf("clear answered %b", response));
      else commands_done++;
      if (axi_b_edge - axi_aw_edge < ENTRIES) begin
        fail($sformatf("clear answered %0d cycles after its address, less than %0d slots", axi_b_edge - axi_aw_edge, ENTRIES));
      end
      item.kind = EVENT_CLEAR;
      item.grant_edge = axi_b_edge - 256;
      add_event(item);
      hold--;
    endtask

    // every entry of every array through the request link, checked by the scoreboard
    static task automatic readback(int first = 0, int count = ENTRIES, int stride = 1);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < count; i++) send((first + i * stride) % ENTRIES, READ_ENTRY + g, stimulus::random_operands());
      end
      drain();
    endtask

    static task automatic fill(int first = 0, int count = ENTRIES, int stride = 1);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < count; i++) begin
          operands_t operands;
          for (int k = 0; k < OPERANDS; k++) operands[DATA_BITS*k +: DATA_BITS] = {$urandom, $urandom};
          send((first + i * stride) % ENTRIES, FILL_ENTRY + g, operands);
        end
      end
      drain();
    endtask

    // operands chosen from the model's stored values so that slot conditions hold or fail by the
    // pattern; an operand that is also another slot's B can still move that slot's outcome
    // a slot whose condition ignores the operands is steered as the compare steer_as instead, so
    // that a code mistaken for that compare shows
    static function automatic void send_steered(int index, int entry, int pattern, logic [3:0] steer_as = COND_TRUE);
      program_word_t word;
      operands_t operands;
      word = model.programs[entry];
      operands = stimulus::random_operands();
      for (int k = SLOTS - 1; k >= 0; k--) begin
        slot_t slot;
        logic [63:0] b;
        logic [3:0] steer_op;
        slot = stimulus::slot_of(word, k);
        if (!slot.enable || slot.select_a >= SELECT_IMMEDIATE) continue;
        steer_op = constant_condition(slot.cond_op) ? steer_as : slot.cond_op;
        b = select_operand(slot.select_b, operands, slot.immediate);
        operands[DATA_BITS*slot.select_a +: DATA_BITS] =
            stimulus::steer(steer_op, model.read_entry(slot.array, index), b, pattern[k % 2] ^ (k >= 2));
      end
      send(index, entry, operands);
    endfunction

    static function automatic bit constant_condition(logic [3:0] cond_op);
      return cond_op == COND_TRUE || cond_op == COND_FALSE || cond_op > COND_IN_RANGE;
    endfunction

    static task automatic check_counters();
      logic [31:0] value;
      control_read(ADDRESS_COUNT_TXN, value);
      if (value !== model.count_txn) fail($sformatf("COUNT_TXN %0d, expected %0d", value, model.count_txn));
      control_read(ADDRESS_COUNT_COMMIT, value);
      if (value !== model.count_commit) fail($sformatf("COUNT_COMMIT %0d, expected %0d", value, model.count_commit));
      control_read(ADDRESS_COUNT_ABORT, value);
      if (value !== model.count_abort) fail($sformatf("COUNT_ABORT %0d, expected %0d", value, model.count_abort));
      control_read(ADDRESS_COUNT_LOCK_WAIT, value);
      if (value !== expected_lock_wait) begin
        fail($sformatf("COUNT_LOCK_WAIT %0d, expected %0d", value, expected_lock_wait));
      end
      note($sformatf("counters: %0d transactions, %0d commits, %0d aborts, %0d lock waits", model.count_txn,
                     model.count_commit, model.count_abort, value));
    endtask

    static task automatic start_traffic(int mode, int rate, int first_entry, int entries);
      traffic_programs.delete();
      for (int p = 0; p < entries; p++) traffic_programs.push_back(first_entry + p);
      traffic_rate = rate;
      traffic_mode = mode;
    endtask

    // power-up: both resets low for 16 core cycles, start-up credits, bench programs, cleared arrays
    static task automatic start_run();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      axi_idle();
      wait_cycles(16);
      axi_wait_drive();
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      release_edge = cycle + 1;
      sender_release_edge = release_edge;
      core_monitor = 1;
      axi_monitor = 1;
      startup_watch = 1;
      startup_count = 0;
      wait_startup();
      expect_register(ADDRESS_ID, ID_VALUE);
      load_bench_programs();
      clear_arrays();
      drain();
    endtask

    static task automatic random_programs(int first, int count);
      for (int p = 0; p < count; p++) begin
        load_program(first + p, stimulus::random_program(1 + $urandom_range(SLOTS - 1), 2));
      end
    endtask

    // random: colliding traffic over random programs
    static task automatic test_random();
      random_programs(0, 12);
      load_program(12, stimulus::random_program(SLOTS, 1));
      load_program(13, stimulus::random_program(SLOTS, 0));

      note("colliding traffic on 6 indices");
      pool_base = $urandom_range(ENTRIES - 1);
      pool_size = 6;
      start_traffic(TRAFFIC_POOL, 80, 0, 14);
      wait_cycles(1500);
      drain();

      note("traffic on 40 indices at full rate, new programs");
      random_programs(0, 12);
      pool_size = 40;
      start_traffic(TRAFFIC_POOL, 100, 0, 14);
      wait_cycles(1500);
      drain();

      note("bursts on 2 indices, new programs");
      random_programs(0, 12);
      pool_base = $urandom_range(ENTRIES - 1);
      pool_size = 2;
      for (int burst = 0; burst < 8; burst++) begin
        start_traffic(TRAFFIC_POOL, 100, 0, 14);
        wait_cycles(20 + $urandom_range(30));
        traffic_mode = TRAFFIC_OFF;
        wait_cycles($urandom_range(40));
      end
      drain();
      check_counters();

      note("reading back every entry");
      readback();
    endtask

    // order: same-index order, the lock, and the release edge
    static task automatic test_order();
      logic [31:0] entry_edges;
      int index;
      int entry;
      logic [TAG_BITS-1:0] tags [$];
      longint previous;

      // one array per bank, added to with the result taken after the update
      for (int b = 0; b < BANKS; b++) begin
        program_word_t word;
        word = '0;
        word = stimulus::with_slot(word, 0, stimulus::make_slot(b * ARRAYS_PER_BANK + $urandom_range(ARRAYS_PER_BANK - 1),
                                            COND_TRUE, UPDATE_ADD, UPDATE_KEEP, 3'd0, 3'd0, 1'b1, '0));
        word = stimulus::set_truth_table(word, 16'hffff);
        load_program(b, word);
      end
      load_program(4, stimulus::random_program(SLOTS, 2));
      load_program(5, stimulus::random_program(SLOTS, 1));

      note("six requests on one index, back to back");
      index = $urandom_range(ENTRIES - 1);
      tags.delete();
      for (int n = 0; n < 6; n++) begin
        request_t request;
        request = make_request(index, n % 4, stimulus::random_operands());
        tags.push_back(request.tag);
        send_queue.push_back(request);
      end
      drain();
      previous = results[tags[0]].cycle;
      for (int n = 1; n < 6; n++) begin
        longint gap;
        gap = results[tags[n]].cycle - previous;
        if (gap < STAGE_RELEASE + 1) fail($sformatf("same-index follower granted %0d cycles after its leader", gap));
        previous = results[tags[n]].cycle;
      end

      note("a blocked request lets a younger one pass");
      begin
        request_t first;
        request_t second;
        request_t third;
        first = make_request(100, 0, stimulus::random_operands());
        second = make_request(100, 1, stimulus::random_operands());
        third = make_request(101, 2, stimulus::random_operands());
        send_queue.push_back(first);
        send_queue.push_back(second);
        send_queue.push_back(third);
        drain();
        if (results[third.tag].cycle > results[second.tag].cycle) fail("a request waited behind a blocked one");
      end

      // a follower arriving k cycles after its leader is granted at the leader's E11 at the earliest
      // entering the buffer at the leader's E8 to E12 is the arrival-at-release counterexample
      note("follower entry swept over the leader's lock, E0 to E13");
      entry_edges = '0;
      for (int offset = 1; offset <= STAGE_RELEASE + 4; offset++) begin
        request_t leader;
        request_t follower;
        longint leader_grant;
        longint follower_grant;
        longint expected_grant;
        longint entry_edge;
        leader = make_request(200 + offset, offset % 4, stimulus::random_operands());
        follower = make_request(200 + offset, (offset + 1) % 4, stimulus::random_operands());
        send_queue.push_back(leader);
        wait_cycles(offset);
        send_queue.push_back(follower);
        drain();
        leader_grant = results[leader.tag].cycle - STAGE_RESULT;
        follower_grant = results[follower.tag].cycle - STAGE_RESULT;
        expected_grant = results[follower.tag].request.arrival + ENTRY_DELAY + 1;
        if (expected_grant < leader_grant + STAGE_RELEASE + 1) expected_grant = leader_grant + STAGE_RELEASE + 1;
        entry_edge = results[follower.tag].request.arrival + ENTRY_DELAY - leader_grant;
        if (entry_edge >= 0 && entry_edge < 32) entry_edges[entry_edge] = 1'b1;
        if (follower_grant != expected_grant) begin
          fail($sformatf("follower entering at E%0d of its leader granted at E%0d, expected E%0d", entry_edge,
                         follower_grant - leader_grant, expected_grant - leader_grant));
        end
      end
      if (entry_edges[12:8] != 5'b11111) fail($sformatf("follower entries covered E%b of E12 to E8", entry_edges[12:8]));

      note("interleaved chains on four indices at full rate");
      for (int n = 0; n < 64; n++) send(300 + (n % 4), n % 6, stimulus::random_operands());
      drain();

      note("random chains on three indices");
      pool_base = 400;
      pool_size = 3;
      start_traffic(TRAFFIC_POOL, 100, 0, 6);
      wait_cycles(600);
      drain();
      check_counters();
    endtask

    // arrays: every array, commit and abort, refused programs, reload under traffic
    static task automatic test_arrays();
      program_word_t word;
      program_word_t kept;
      slot_t slot;
      int index;

      note("every array written and aborted at indices spread over its macros");
      for (int g = 0; g < GROUPS; g++) begin
        word = stimulus::fill_program(SLOTS * g);
        load_program(g, stimulus::set_truth_table(word, 16'h0000));
      end
      fill(3, 128, 4);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 128; i++) send(3 + 4 * i, g, stimulus::random_operands());
      end
      drain();
      readback(3, 128, 4);

      // a commit arriving one edge late would write the next transaction's entry
      note("back-to-back transactions alternating commit and abort over every array");
      for (int pass = 0; pass < 2; pass++) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int i = 0; i < 128; i++) begin
            operands_t operands;
            operands = stimulus::random_operands();
            send(1 + 4 * i, ((i + pass) % 2 == 0) ? FILL_ENTRY + g : g, operands);
          end
        end
        drain();
        readback(1, 128, 4);
      end

      // each array alone, in every slot position, with a conditional update
      note("each array alone in each slot position");
      for (int a = 0; a < ARRAYS; a++) begin
        int position;
        position = a % SLOTS;
        word = '0;
        word = stimulus::with_slot(word, position, stimulus::make_slot(a, COND_LTU, UPDATE_ADD, UPDATE_SET_B,
                                   3'(position), 3'(SELECT_IMMEDIATE), 1'b1, {$urandom, $urandom}));
        word = stimulus::set_truth_table(word, 16'hffff);
        load_program(8, word);
        for (int i = 0; i < 24; i++) send($urandom_range(ENTRIES - 1), 8, stimulus::random_operands());
        drain();
      end
      readback(0, 64, 8);

      // every condition both ways in every array and slot position, with operand A steered from the
      // stored value and the outcome shown by SET_A against SET_B
      note("every condition in every array and slot position");
      fill();
      index = 0;
      for (int g = 0; g < GROUPS; g++) begin
        logic [63:0] immediates [SLOTS];
        // large immediates leave room above the stored value for IN_RANGE
        foreach (immediates[k]) immediates[k] = {1'b1, 31'($urandom), $urandom};
        // codes 0 to 15, then MASK_EQ again with a mask of all ones, so that every mask bit counts
        for (int c = 0; c <= 16; c++) begin
          logic [3:0] cond_op;
          logic [3:0] neighbours [$];
          cond_op = (c > 15) ? COND_MASK_EQ : 4'(c);
          neighbours.delete();
          word = '0;
          for (int k = 0; k < SLOTS; k++) begin
            int array;
            array = SLOTS * g + (k + c) % SLOTS;
            if (array < ARRAYS) begin
              word = stimulus::with_slot(word, k, stimulus::make_slot(array, cond_op, UPDATE_SET_A, UPDATE_SET_B, 3'(k),
                                         3'(SELECT_IMMEDIATE + k), 1'b1, (c > 15) ? '1 : immediates[k]));
            end
          end
          load_program(10, stimulus::set_truth_table(word, (c % 2 == 0) ? 16'hffff : 16'($urandom)));

          // under the mask of all ones, stored values of all ones show every mask bit
          if (c > 15) begin
            for (int n = 0; n < 8; n += 2) send((index + n) % ENTRIES, FILL_ENTRY + g, '1);
            drain();
          end

          // a code that ignores the operands is run against each compare one bit away from it,
          // both ways, so that a decode bit taken for another shows
          if (constant_condition(cond_op)) begin
            for (int b = 0; b < 4; b++) begin
              logic [3:0] other;
              other = cond_op ^ 4'(1 << b);
              if (!constant_condition(other)) neighbours.push_back(other);
            end
            foreach (neighbours[i]) begin
              for (int n = 0; n < 4; n++) begin
                send_steered(index, 10, (n % 2 == 0) ? 0 : 3, neighbours[i]);
                index = (index + 1) % ENTRIES;
              end
            end
          end else begin
            for (int n = 0; n < 8; n++) begin
              send_steered(index, 10, n % 4);
              index = (index + 1) % ENTRIES;
            end
          end
        end
      end
      drain();

      // unsigned compares with the stored value one below the bound and equal to it, for a drawn
      // bound and its inverse, so that each bit of either compare input decides an outcome
      note("unsigned compares at their bounds in every array and slot position");
      for (int g = 0; g < GROUPS; g++) begin
        logic [63:0] drawn [SLOTS];
        foreach (drawn[k]) drawn[k] = {$urandom, $urandom};
        for (int pass = 0; pass < 2; pass++) begin
          logic [63:0] bound [SLOTS];
          operands_t below;
          operands_t at;
          foreach (bound[k]) begin
            bound[k] = (pass == 0) ? drawn[k] : ~drawn[k];
            below[DATA_BITS*k +: DATA_BITS] = bound[k] - 64'h1;
            at[DATA_BITS*k +: DATA_BITS] = bound[k];
          end
          send(index, FILL_ENTRY + g, below);
          send((index + 1) % ENTRIES, FILL_ENTRY + g, at);
          drain();

          // IN_RANGE against B = bound, then GEU; both abort, so the stored values stay
          for (int c = 0; c < 2; c++) begin
            logic [3:0] cond_op;
            cond_op = (c == 0) ? COND_IN_RANGE : COND_GEU;
            word = '0;
            for (int k = 0; k < SLOTS && SLOTS * g + k < ARRAYS; k++) begin
              word = stimulus::with_slot(word, k, stimulus::make_slot(SLOTS * g + k, cond_op, UPDATE_SET_A, UPDATE_SET_B,
                                         3'(k), 3'(SELECT_IMMEDIATE), 1'b1, bound[k]));
            end
            load_program(10, stimulus::set_truth_table(word, 16'h0000));
            if (cond_op == COND_IN_RANGE) begin
              send(index, 10, below);
              send(index, 10, at);
              send((index + 1) % ENTRIES, 10, at);
            end else begin
              send(index, 10, at);
              send((index + 1) % ENTRIES, 10, at);
            end
            drain();
          end
          index = (index + 2) % ENTRIES;
        end
      end

      // every update on both outcomes in every array: a TRUE slot takes the true update and a FALSE
      // slot the false one, both the same operation, and the slots swap roles in the second program
      note("every update on both outcomes in every array and slot position");
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < 32; u++) begin
          word = '0;
          for (int k = 0; k < SLOTS; k++) begin
            int array;
            array = SLOTS * g + (k + u / 2) % SLOTS;
            if (array < ARRAYS) begin
              word = stimulus::with_slot(word, k, stimulus::make_slot(array, ((k + u) % 2 == 0) ? COND_TRUE : COND_FALSE,
                                         4'(u / 2), 4'(u / 2), 3'(k), 3'((k + 1) % OPERANDS), 1'b1, '0));
            end
          end
          load_program(10, stimulus::set_truth_table(word, (u % 4 < 2) ? 16'hffff : 16'h0000));
          for (int n = 0; n < 3; n++) begin
            send(index, 10, stimulus::random_operands());
            index = (index + 1) % ENTRIES;
          end
        end
      end
      drain();

      // each immediate once as drawn and once inverted, so that every bit is seen as 1 and as 0
      note("every immediate in every array and slot position");
      for (int p = 0; p < 2 * ARRAYS; p++) begin
        if (p % 2 == 0) begin
          word = '0;
          for (int k = 0; k < SLOTS; k++) begin
            word = stimulus::with_slot(word, k, stimulus::make_slot((p / 2 + k * ARRAYS_PER_BANK) % ARRAYS, COND_TRUE,
                                       UPDATE_ADD, UPDATE_KEEP, 3'(SELECT_IMMEDIATE + ((p / 2 + k) % 4)), 3'(k), 1'b1,
                                       {$urandom, $urandom}));
          end
        end else begin
          for (int k = 0; k < SLOTS; k++) begin
            slot = stimulus::slot_of(word, k);
            slot.immediate = ~slot.immediate;
            word = stimulus::with_slot(word, k, slot);
          end
        end
        load_program(10, stimulus::set_truth_table(word, (p % 4 < 2) ? 16'hffff : 16'h0000));
        for (int n = 0; n < 3; n++) begin
          send(index, 10, stimulus::random_operands());
          index = (index + 1) % ENTRIES;
        end
      end
      drain();
      readback(0, 64, 8);

      note("refused programs");
      kept = stimulus::random_program(SLOTS, 2);
      load_program(9, kept);
      word = stimulus::random_program(SLOTS, 2);
      slot = stimulus::slot_of(word, 2);
      slot.array = 5'(ARRAYS);
      load_program(9, stimulus::with_slot(word, 2, slot));
      slot.array = 5'd31;
      load_program(9, stimulus::with_slot(word, 2, slot));
      word = stimulus::random_program(SLOTS, 2);
      slot = stimulus::slot_of(word, 3);
      slot.array = stimulus::slot_of(word, 0).array;
      load_program(9, stimulus::with_slot(word, 3, slot));
      word = stimulus::random_program(2, 2);
      for (int k = SLOTS - 1; k >= 0; k--) if (stimulus::slot_of(word, k).enable) slot = stimulus::slot_of(word, k);
      for (int k = 0; k < SLOTS; k++) begin
        slot_t other;
        other = stimulus::slot_of(word, k);
        if (!other.enable) begin
          other.array = slot.array;
          word = stimulus::with_slot(word, k, other);
        end
      end
      load_program(10, word);
      for (int k = 0; k < SLOTS; k++) begin
        slot_t other;
        other = stimulus::slot_of(word, k);
        if (!other.enable) begin
          other.array = 5'(ARRAYS + $urandom_range(31 - ARRAYS));
          word = stimulus::with_slot(word, k, other);
        end
      end
      load_program(11, word);
      for (int i = 0; i < 200; i++) send($urandom_range(ENTRIES - 1), 9 + $urandom_range(2), stimulus::random_operands());
      drain();

      note("program reload under full traffic");
      load_program(12, stimulus::random_program(SLOTS, 2));
      load_program(13, stimulus::random_program(3, 2));
      start_traffic(TRAFFIC_DISTINCT, 100, 12, 2);
      wait_cycles(60);
      for (int n = 0; n < 4; n++) begin
        load_program_under_load(12 + (n % 2), stimulus::random_program(1 + $urandom_range(SLOTS - 1), 2));
        wait_cycles(20);
      end
      drain();
    endtask

    // r1_gating: selected and unselected arrays interleaved with commit and abort
    static task automatic test_r1_gating();
      for (int b = 0; b < BANKS; b++) begin
        int first;
        program_word_t selected;
        program_word_t other;
        int slot_count;
        int other_count;
        first = b * ARRAYS_PER_BANK;
        selected = '0;
        other = '0;
        slot_count = 0;
        other_count = 0;
        for (int j = 0; j < ARRAYS_PER_BANK && j < 2 * SLOTS; j++) begin
          if (j % 2 == 0 && slot_count < SLOTS) begin
            selected = stimulus::with_slot(selected, slot_count, stimulus::make_slot(first + j, COND_TRUE, UPDATE_SET_A, UPDATE_KEEP,
                                                                 3'(slot_count), 3'd0, 1'b1, '0));
            slot_count++;
          end else if (other_count < SLOTS) begin
            other = stimulus::with_slot(other, other_count, stimulus::make_slot(first + j, COND_TRUE, UPDATE_SET_A, UPDATE_KEEP,
                                                            3'(other_count), 3'd0, 1'b1, '0));
            other_count++;
          end
        end
        load_program(4 * b + 0, stimulus::set_truth_table(selected, 16'hffff));
        load_program(4 * b + 1, stimulus::set_truth_table(selected, 16'h0000));
        load_program(4 * b + 2, stimulus::set_truth_table(other, 16'hffff));
        load_program(4 * b + 3, stimulus::set_truth_table(other, 16'h0000));
      end

      for (int b = 0; b < BANKS; b++) begin
        int index;
        index = 0;
        note($sformatf("bank %0d: selected and unselected arrays, commit and abort alternating", b));
        for (int n = 0; n < 160; n++) begin
          int pattern;
          int pause;
          pattern = $urandom_range(3);
          pause = ($urandom_range(3) == 0) ? $urandom_range(4) : 0;
          // an aborted selected transaction, then unselected ones as long as the line, then a commit
          case (n % 8)
            0: pattern = 1;
            1, 2, 3: pattern = 2;
            4: pattern = 0;
            default: ;
          endcase
          send((b * 128 + index) % ENTRIES, 4 * b + pattern, stimulus::random_operands());
          index++;
          if (pause > 0) begin
            wait_until_sent();
            wait_cycles(pause);
          end
        end
        drain();
      end

      // the gated-line counterexamples: an aborted two-array transaction beside a one-array commit
      // on another index, in both orders, for two arrays of one bank and of two banks
      note("two-array transactions beside one-array ones, commit and abort");
      for (int layout = 0; layout < 2; layout++) begin
        int bank;
        int first;
        int second;
        int index;
        program_word_t both;
        program_word_t one;
        bank = $urandom_range(BANKS - 1);
        first = bank * ARRAYS_PER_BANK;
        second = (layout == 0) ? first + 1 : ((bank + 1) % BANKS) * ARRAYS_PER_BANK + 1;
        both = '0;
        both = stimulus::with_slot(both, 0, stimulus::make_slot(first, COND_TRUE, UPDATE_SET_A, UPDATE_KEEP, 3'd0, 3'd0, 1'b1, '0));
        both = stimulus::with_slot(both, 1 + layout, stimulus::make_slot(second, COND_TRUE, UPDATE_SET_A, UPDATE_KEEP,
                                   3'd1, 3'd0, 1'b1, '0));
        one = '0;
        one = stimulus::with_slot(one, 3, stimulus::make_slot(first, COND_TRUE, UPDATE_SET_A, UPDATE_KEEP, 3'd2, 3'd0, 1'b1, '0));
        load_program(20, stimulus::set_truth_table(both, 16'h0000));
        load_program(21, stimulus::set_truth_table(both, 16'hffff));
        load_program(22, stimulus::set_truth_table(one, 16'hffff));
        load_program(23, stimulus::set_truth_table(one, 16'h0000));
        index = 300;
        for (int order = 0; order < 4; order++) begin
          for (int gap = 0; gap <= PENDING_DEPTH; gap++) begin
            int leading;
            int trailing;
            leading = (order % 2 == 0) ? 20 + order / 2 : 22 + order / 2;
            trailing = (order % 2 == 0) ? 22 + order / 2 : 20 + order / 2;
            send(index, leading, stimulus::random_operands());
            wait_until_sent();
            wait_cycles(gap);
            send(index + 1, trailing, stimulus::random_operands());
            index += 2;
          end
        end
        drain();
        readback(300, index - 300);
      end

      note("all banks interleaved");
      start_traffic(TRAFFIC_DISTINCT, 85, 0, 4 * BANKS);
      wait_cycles(800);
      drain();
      readback();
    endtask

    static task automatic wait_until_sent();
      longint start;
      start = cycle;
      while (send_queue.size() > 0 && cycle - start < 500) @(negedge clk);
    endtask

    // control: registers, array access, counters, cost under load, case S1
    static task automatic test_control();
      logic [31:0] value;
      logic [31:0] written;
      logic [63:0] data;
      int index;
      int array;
      int accesses;
      longint first_edge;
      longint last_edge;
      longint gap;
      int gaps;

      note("registers");
      expect_register(ADDRESS_CONFIG, {16'h0, 8'(ARRAYS), 8'(ARRAYS_PER_BANK)});
      expect_register(ADDRESS_STATUS, 32'h0, 32'h7);
      for (int w = 0; w < 16; w++) begin
        written = $urandom;
        control_write(ADDRESS_PROG_STAGE + 16'(4 * w), written);
        expect_register(ADDRESS_PROG_STAGE + 16'(4 * w), written);
      end
      written = $urandom;
      control_write(ADDRESS_ARRAY_WDATA_LO, written);
      value = $urandom;
      control_write(ADDRESS_ARRAY_WDATA_LO, value, OKAY, 4'b0101);
      expect_register(ADDRESS_ARRAY_WDATA_LO, {written[31:24], value[23:16], written[15:8], value[7:0]});
      written = $urandom;
      control_write(ADDRESS_ARRAY_WDATA_HI, written);
      value = $urandom;
      control_write(ADDRESS_ARRAY_WDATA_HI, value, OKAY, 4'b1000);
      expect_register(ADDRESS_ARRAY_WDATA_HI, {value[31:24], written[23:0]});
      // unused bits read 0 and ignore writes
      control_write(ADDRESS_PROG_INDEX, 32'hffff_ffed);
      expect_register(ADDRESS_PROG_INDEX, 32'h2d);
      control_write(ADDRESS_PROG_INDEX, 32'h0000_0012, OKAY, 4'b0010);
      expect_register(ADDRESS_PROG_INDEX, 32'h2d);
      control_write(ADDRESS_ARRAY_ADDR, 32'hfff3_f1a5);
      expect_register(ADDRESS_ARRAY_ADDR, 32'h0013_01a5);
      control_write(ADDRESS_ARRAY_ADDR, 32'h0004_0000, OKAY, 4'b0100);
      expect_register(ADDRESS_ARRAY_ADDR, 32'h0004_01a5);
      control_write(16'h0022, 32'h0000_0033);
      expect_register(16'h0021, 32'h0000_0033);
      held_responses(5);

      // unmapped, read-only and write-only addresses
      control_read(16'h000c, value, SLVERR);
      control_read(16'h0050, value, SLVERR);
      control_read(16'h0140, value, SLVERR);
      control_read(16'hfffc, value, SLVERR);
      control_read(ADDRESS_PROG_WRITE, value, SLVERR);
      control_read(ADDRESS_ARRAY_CMD, value, SLVERR);
      control_read(ADDRESS_CLEAR, value, SLVERR);
      control_write(16'h0018, $urandom, SLVERR);
      control_write(16'h0800, $urandom, SLVERR);
      control_write(ADDRESS_ID, $urandom, SLVERR);
      control_write(ADDRESS_COUNT_TXN, $urandom, SLVERR);
      control_write(ADDRESS_ARRAY_RDATA_LO, $urandom, SLVERR);
      expect_register(ADDRESS_ID, ID_VALUE);

      note("commands refused");
      set_array_address(3, 77);
      control_write(ADDRESS_ARRAY_CMD, 32'd0, SLVERR);
      control_write(ADDRESS_ARRAY_CMD, 32'd3, SLVERR);
      control_write(ADDRESS_ARRAY_CMD, 32'h0000_0101, SLVERR);
      control_write(ADDRESS_ARRAY_CMD, 32'h8000_0002, SLVERR);
      set_array_address(ARRAYS, 77);
      control_write(ADDRESS_ARRAY_CMD, COMMAND_READ, SLVERR);
      control_write(ADDRESS_ARRAY_CMD, COMMAND_WRITE, SLVERR);
      set_array_address(31, 77);
      control_write(ADDRESS_ARRAY_CMD, COMMAND_WRITE, SLVERR);

      note("array entries through the control port against the request link");
      load_program(0, stimulus::random_program(SLOTS, 2));
      load_program(1, stimulus::random_program(2, 1));
      for (int n = 0; n < 2 * ARRAYS; n++) begin
        array = n % ARRAYS;
        index = $urandom_range(ENTRIES - 1);
        array_write(array, index, {$urandom, $urandom});
        array_read(array, index);
        send(index, READ_ENTRY + array / SLOTS, stimulus::random_operands());
        send(index, $urandom_range(1), stimulus::random_operands());
        drain();
        array_read(array, index);
      end

      // the access reaches the core while the first request holds the index and the second waits
      // for it, so it may only be granted after both; traffic on other indices moves the locks
      // through the lock table
      note("array reads behind two requests on their index, with traffic on other indices");
      for (int n = 0; n < 4; n++) reserve(470 + n);
      load_program(2, stimulus::random_program(SLOTS, 2));
      start_traffic(TRAFFIC_DISTINCT, 50, 0, 3);
      for (int n = 0; n < 40; n++) begin
        array = (n * 7) % ARRAYS;
        index = 470 + n % 4;
        set_array_address(array, index);
        send(index, FILL_ENTRY + array / SLOTS, stimulus::random_operands());
        send(index, FILL_ENTRY + array / SLOTS, stimulus::random_operands());
        control_write(ADDRESS_ARRAY_CMD, COMMAND_READ);
        control_read(ADDRESS_ARRAY_RDATA_LO, value);
        control_read(ADDRESS_ARRAY_RDATA_HI, written);
        if ({written, value} !== model.read_entry(array, index)) begin
          fail($sformatf("array read behind requests on index %0d gave %h, expected %h", index, {written, value},
                         model.read_entry(array, index)));
        end
      end
      drain();
      for (int n = 0; n < 4; n++) reserved[470 + n] = 0;

      note("counters after controlled traffic");
      check_counters();
      for (int n = 0; n < 5; n++) send(450, n % 2, stimulus::random_operands());
      for (int n = 0; n < 5; n++) send(460 + n, 0, stimulus::random_operands());
      drain();
      check_counters();

      note("control accesses under full load");
      load_program(2, stimulus::random_program(SLOTS, 2));
      start_traffic(TRAFFIC_DISTINCT, 100, 0, 3);
      wait_cycles(60);
      accesses = 0;
      first_edge = -1;
      for (int n = 0; n < 6; n++) begin
        index = 500 + n;
        array = $urandom_range(ARRAYS - 1);
        data = {$urandom, $urandom};
        reserve(index);
        set_array_address(array, index);
        control_write(ADDRESS_ARRAY_WDATA_LO, data[31:0]);
        control_write(ADDRESS_ARRAY_WDATA_HI, data[63:32]);
        control_write(ADDRESS_ARRAY_CMD, (n % 2 == 0) ? COMMAND_READ : COMMAND_WRITE);
        if (first_edge < 0) first_edge = axi_aw_edge;
        last_edge = axi_b_edge;

        // with no slot free the access takes the first one after its wait limit
        gaps = credit_gaps(axi_aw_edge + 1, axi_b_edge - 1, gap);
        if (gaps == 1 && (gap - 1 - axi_aw_edge < CONTROL_WAIT_LIMIT || gap - 1 - axi_aw_edge > CONTROL_WAIT_LIMIT + 4)) begin
          fail($sformatf("array access under full load granted %0d cycles after its handshake", gap - 1 - axi_aw_edge));
        end
        if (n % 2 == 1) model.write_entry(array, index, data);
        accesses++;
        if (n % 2 == 0) begin
          control_read(ADDRESS_ARRAY_RDATA_LO, value);
          control_read(ADDRESS_ARRAY_RDATA_HI, written);
          if ({written, value} !== model.read_entry(array, index)) fail("array read under load gave a wrong value");
        end
      end
      load_program_under_load(2, stimulus::random_program(SLOTS, 2));
      last_edge = axi_b_edge;
      accesses++;
      gaps = credit_gaps(first_edge + 1, last_edge - 1, gap);
      note($sformatf("%0d control accesses under full load cost the sender %0d cycles", accesses, gaps));
      if (gaps != accesses) fail($sformatf("%0d accesses cost %0d grant slots, expected one each", accesses, gaps));
      drain();
      for (int n = 0; n < 6; n++) reserved[500 + n] = 0;

      note("case S1: a control write in a forced slot ahead of a waiting request on its index");
      case_s1();
      drain();
    endtask

    // the write goes into the model at its own grant slot, found from the missing credit
    static task automatic array_write_under_load(int array, int index, logic [63:0] value, output longint grant);
      longint gap;
      int gaps;
      model_event_t item;
      set_array_address(array, index);
      control_write(ADDRESS_ARRAY_WDATA_LO, value[31:0]);
      control_write(ADDRESS_ARRAY_WDATA_HI, value[63:32]);
      hold++;
      control_write(ADDRESS_ARRAY_CMD, COMMAND_WRITE);
      gaps = credit_gaps(axi_aw_edge + 1, axi_b_edge - 1, gap);
      if (gaps != 1) fail($sformatf("array write under full load left %0d cycles without a credit, expected 1", gaps));
      grant = gap - 1;
      item.kind = EVENT_WRITE;
      item.grant_edge = grant;
      item.array = array;
      item.index = index;
      item.value = value;
      add_event(item);
      hold--;
    endtask

    static task automatic case_s1();
      int array;
      int delay;
      int reached;
      longint grant;
      longint aw_edge;
      int offsets [12];

      load_program(3, stimulus::random_program(SLOTS, 2));
      start_traffic(TRAFFIC_DISTINCT, 100, 0, 4);
      wait_cycles(60);

      // the slot is forced CONTROL_WAIT_LIMIT cycles after the command reaches the core
      array = $urandom_range(ARRAYS - 1);
      reserve(510);
      array_write_under_load(array, 510, {$urandom, $urandom}, grant);
      delay = int'(grant - axi_aw_edge);
      note($sformatf("control write under full load granted %0d cycles after its address handshake", delay));
      if (delay < CONTROL_WAIT_LIMIT || delay > CONTROL_WAIT_LIMIT + 4) begin
        fail($sformatf("control write under full load took its slot %0d cycles after its handshake", delay));
      end

      // the probe waits in whichever buffer entry it gets, so the case is repeated
      foreach (offsets[n]) offsets[n] = delay - 1 - (n % 3);
      reached = 0;
      foreach (offsets[n]) begin
        int index;
        logic [63:0] value;
        request_t probe;
        longint probe_grant;
        index = 480 + n % 6;
        value = {$urandom, $urandom};

        // a short pause empties the backlog and moves the buffer entries that the probe takes
        if (n % 4 == 3) begin
          traffic_mode = TRAFFIC_OFF;
          wait_cycles(1 + $urandom_range(15));
          traffic_mode = TRAFFIC_DISTINCT;
          wait_cycles(40);
        end
        array = $urandom_range(ARRAYS - 1);
        reserve(index);
        probe = make_request(index, READ_ENTRY + array / SLOTS, stimulus::random_operands());
        set_array_address(array, index);
        control_write(ADDRESS_ARRAY_WDATA_LO, value[31:0]);
        control_write(ADDRESS_ARRAY_WDATA_HI, value[63:32]);
        hold++;
        begin
          int count;
          logic [1:0] response;
          bit completed;
          longint gap;
          int gaps;
          model_event_t item;
          count = axi_aw_count;
          fork
            axi_write(ADDRESS_ARRAY_CMD, COMMAND_WRITE, 4'hf, response, completed);
            begin
              while (axi_aw_count == count) @(negedge clk);
              aw_edge = axi_aw_edge;
              wait_until(aw_edge + offsets[n] - 2);
              send_queue.push_front(probe);
            end
          join
          if (!completed || response !== OKAY) fail($sformatf("array write answered %b", response));
          gaps = credit_gaps(aw_edge + 1, axi_b_edge - 1, gap);
          if (gaps != 1) fail($sformatf("array write under full load left %0d cycles without a credit", gaps));
          grant = gap - 1;
          item.kind = EVENT_WRITE;
          item.grant_edge = grant;
          item.array = array;
          item.index = index;
          item.value = value;
          add_event(item);
        end
        hold--;
        wait_result(probe.tag);
        probe_grant = results[probe.tag].cycle - STAGE_RESULT;
        if (results[probe.tag].request.arrival <= grant && probe_grant > grant) begin
          reached++;
          if (probe_grant < grant + STAGE_RELEASE + 1) begin
            fail($sformatf("request on index %0d granted at E%0d of the control write, before its release",
                           index, probe_grant - grant));
          end
        end
        note($sformatf("S1 probe arrived at E%0d of the control write and was granted at E%0d",
                       results[probe.tag].request.arrival - grant, probe_grant - grant));
      end
      if (reached == 0) fail("case S1 not reached: no probe was waiting when the control write took its slot");
      traffic_mode = TRAFFIC_OFF;
    endtask

    // clear: under full traffic with requests waiting, then every entry; case S4
    static task automatic test_clear();
      logic [31:0] value;
      request_t probe;
      fill();

      // the transactions in flight when the clear is taken hold low indices, which it reaches first
      note("clear under full traffic");
      random_programs(0, 6);
      pool_base = 0;
      pool_size = 24;
      start_traffic(TRAFFIC_POOL, 100, 0, 6);
      wait_cycles(80);
      fork
        clear_arrays();
        begin
          wait_cycles(200);
          control_read(ADDRESS_STATUS, value);
        end
      join
      // the port serves one access at a time, so the read waits for the clear's answer
      if (axi_r_edge < axi_b_edge) fail("STATUS read answered while a clear was outstanding");
      wait_cycles(100);
      drain();
      readback();

      note("case S4: requests on indices 509 to 511 wait through the clear");
      fill(480, 32);
      probe = make_request(ENTRIES - 1, READ_ENTRY + GROUPS - 1, stimulus::random_operands());
      fork
        clear_arrays();
        begin
          wait_cycles(120);
          send_queue.push_back(probe);
          for (int g = 0; g < GROUPS; g++) begin
            for (int i = 1; i <= 3; i++) send(ENTRIES - i, READ_ENTRY + g, stimulus::random_operands());
          end
        end
      join
      drain();
      if (results[probe.tag].request.arrival > axi_b_edge - 256) fail("case S4 probe did not wait through the clear");
      for (int g = 0; g < GROUPS; g++) send(ENTRIES - 1, READ_ENTRY + g, stimulus::random_operands());
      drain();
      readback(448, 64);
    endtask

    // core_reset: credits after a reset with requests buffered, mid-traffic, first request, R8 sweep
    static task automatic test_core_reset();
      int functional;
      int bypassed;
      logic [31:0] value;
      logic [1:0] response;
      bit completed;
      int duration;
      logic [63:0] entry_value;
      request_t first;
      int count;

      random_programs(0, 8);
      fill(5, 128, 4);
      pool_base = 0;
      pool_size = 64;
      start_traffic(TRAFFIC_POOL, 90, 0, 8);
      wait_cycles(400);
      drain();
      check_counters();

      // grants stop while a clear runs, so the twelve requests sent then stay in the buffer
      note("core reset with 12 requests buffered and 4 credits at the sender");
      count = axi_aw_count;
      fork
        axi_write(ADDRESS_CLEAR, $urandom, 4'hf, response, completed);
        begin
          while (axi_aw_count == count) @(negedge clk);
          wait_until(axi_aw_edge + 40);
          for (int n = 0; n < 12; n++) send(n * 41, READ_ENTRY + (n % GROUPS), stimulus::random_operands());
          wait_until_sent();
          wait_cycles(3);
          if (sender_credits + credit_pending != 4) begin
            fail($sformatf("sender holds %0d credits before the reset, not 4", sender_credits + credit_pending));
          end
          drop_requests = 3;
          core_reset_assert();
          wait_cycles(RESET_REACH + 2);
        end
      join
      if (!completed || response !== SLVERR) fail($sformatf("clear cut by a core reset answered %b", response));
      control_read(ADDRESS_STATUS, value);
      if (value[2] !== 1'b1) fail($sformatf("STATUS %h with the core in reset", value));
      control_write(ADDRESS_ARRAY_CMD, COMMAND_READ, SLVERR);
      core_reset_release();
      wait_startup();
      wait_cycles(100);
      if (sender_credits + credit_pending != CREDITS) begin
        fail($sformatf("%0d credits after the reset, not %0d", sender_credits + credit_pending, CREDITS));
      end
      check_counters();

      note("traffic after the reset; the cut clear is repeated");
      clear_arrays();
      fill(5, 128, 4);
      start_traffic(TRAFFIC_POOL, 100, 0, 8);
      wait_cycles(300);
      drain();
      check_counters();

      // results sent before the reset reached the core are whole, and nothing else was written
      for (int n = 0; n < 4; n++) begin
        note("core reset in mid-traffic");
        pool_base = 0;
        pool_size = 64;
        start_traffic(TRAFFIC_POOL, 100, 0, 8);
        wait_cycles(60 + $urandom_range(40));
        core_reset_assert();
        wait_cycles(10);
        core_reset_release();
        wait_startup();
        wait_cycles(20);
        drain();
        check_counters();
        readback(0, 64);
      end
      note("programs and arrays after the resets");
      readback(5, 128, 4);
      start_traffic(TRAFFIC_POOL, 100, 0, 8);
      wait_cycles(200);
      drain();
      check_counters();

      // S5: the sender's credit counter may leave reset as late as 32 cycles after rst_n rises,
      // which the start-up delay covers; both extremes must end with exactly 16 credits and then
      // carry one request a cycle
      for (int delay = 0; delay <= 32; delay += 32) begin
        longint results_start;
        longint counted;
        note($sformatf("case S5: sender's credit counter leaving reset %0d cycles after rst_n", delay));
        start_traffic(TRAFFIC_POOL, 100, 0, 8);
        wait_cycles(60 + $urandom_range(20));
        traffic_mode = TRAFFIC_OFF;
        sender_delay = delay;
        core_reset_assert();
        wait_cycles(10);
        core_reset_release();
        wait_startup();
        note($sformatf("first start-up credit sampled %0d cycles after the sender left reset",
                       startup_first + 1 - sender_release_edge));
        wait_cycles(CREDITS);
        if (sender_credits + credit_pending != CREDITS) begin
          fail($sformatf("sender released %0d cycles after rst_n holds %0d credits, not %0d", delay,
                         sender_credits + credit_pending, CREDITS));
        end
        start_traffic(TRAFFIC_DISTINCT, 100, 0, 8);
        wait_cycles(40);
        results_start = results_seen;
        wait_cycles(400);
        counted = results_seen - results_start;
        if (counted < 400) fail($sformatf("%0d results in 400 cycles after the reset, less than one a cycle", counted));
        drain();
        check_counters();
      end
      sender_delay = 0;

      // test_mode bypasses the synchronizer's two flops, so the start-up credits come exactly two
      // cycles sooner than in functional mode
      note("core reset with test_mode set");
      functional = int'(startup_first - release_edge);
      test_mode = 1'b1;
      core_reset();
      test_mode = 1'b0;
      bypassed = int'(startup_first - release_edge);
      note($sformatf("first start-up credit %0d cycles after rst_n rose, %0d with test_mode set", functional, bypassed));
      if (functional - bypassed != 2) begin
        fail($sformatf("test_mode moved the first credit by %0d cycles, not by the synchronizer's 2",
                       functional - bypassed));
      end
      drain();

      // the sender counts a credit at the edge after its pulse, so it sends in the next cycle; a
      // request on every credit makes grant credits meet the start-up ones, and the sender must
      // still end with exactly 16
      note("requests in the first cycles after rst_n rises, then one in the first cycle a credit allows, and one on every credit after it");
      core_reset_assert();
      wait_cycles(10);
      core_reset_release();
      drop_at_release = 1;
      first = make_request($urandom_range(ENTRIES - 1), 0, stimulus::random_operands());
      send_queue.push_back(first);
      for (int n = 0; n < 40; n++) send(n, 1 + (n % 7), stimulus::random_operands());
      drain();
      if (results[first.tag].request.arrival != startup_first + 2) begin
        fail($sformatf("first request arrived %0d cycles after the first credit", results[first.tag].request.arrival - startup_first));
      end

      // S2 and the reset-skew counterexample: a core reset reaching the core at every edge from E3
      // to E15 of a transaction that writes one array in each bank; the writes land in all four
      // banks exactly when the result was sent
      note("core reset at every phase of a commit to all four banks");
      begin
        program_word_t word;
        word = '0;
        for (int b = 0; b < BANKS; b++) begin
          word = stimulus::with_slot(word, b, stimulus::make_slot(b * ARRAYS_PER_BANK + (b % ARRAYS_PER_BANK),
                                     COND_TRUE, UPDATE_SET_A, UPDATE_KEEP, 3'(b), 3'd0, 1'b1, '0));
        end
        load_program(9, stimulus::set_truth_table(word, 16'hffff));
      end
      // The sweep is repeated with test_mode set, where the reset skips the synchronizer and
      // reaches the core two edges sooner. A bank that took its reset one edge before the top
      // would drop the commit of a transaction whose result the top still sent.
      for (int mode = 0; mode < 2; mode++) begin
        int reach_edges;
        reach_edges = mode == 0 ? RESET_REACH : RESET_REACH - 2;
        if (mode == 1) note("core reset at every phase of a commit to all four banks, test_mode set");
        test_mode = mode[0];
        for (int offset = 2 * mode; offset <= 12 + 2 * mode; offset++) begin
          request_t writer;
          longint grant;
          longint reach;
          writer = make_request(400 + offset, 9, stimulus::random_operands());
          send_queue.push_back(writer);
          while (send_queue.size() > 0) @(negedge clk);
          grant = outstanding[writer.tag].arrival + ENTRY_DELAY + 1;
          wait_until(outstanding[writer.tag].arrival + offset);
          core_reset_assert();
          wait_cycles(10);
          core_reset_release();
          wait_startup();
          reach = core_reset_cycle + reach_edges - grant;
          if (results.exists(writer.tag)) note($sformatf("core reset reaching the core at E%0d: result sent", reach));
          else note($sformatf("core reset reaching the core at E%0d: result discarded", reach));
          for (int g = 0; g < GROUPS; g++) send(400 + offset, READ_ENTRY + g, stimulus::random_operands());
          drain();
        end
      end
      test_mode = 1'b0;

      // S3: a command in the first control cycle after rst_n rises finds STATUS bit 2 set and is
      // refused without effect, and the reset alone starts no command
      note("a command in the first control cycle after a core reset");
      if (commands_done % 2 == 0) array_write(3, 33, {$urandom, $urandom});
      array_write(3, 34, {$urandom, $urandom});
      send(34, FILL_ENTRY + 3 / SLOTS, stimulus::random_operands());
      drain();
      set_array_address(3, 35);
      control_write(ADDRESS_ARRAY_WDATA_LO, $urandom);
      core_reset_assert();
      wait_cycles(10);
      axi_wait_sample();
      core_reset_release();
      axi_write(ADDRESS_ARRAY_CMD, COMMAND_WRITE, 4'hf, response, completed);
      // the port takes a write at the edge that first samples it valid and completes the handshake
      // one control cycle later, so edge 5 here ends a write taken at edge 3
      if (axi_aw_edge > release_edge + 4) begin
        fail($sformatf("command after the core reset completed its handshake at edge %0d", axi_aw_edge - release_edge + 1));
      end
      else if (!completed || response !== SLVERR) begin
        fail($sformatf("command in the first control cycle after a core reset answered %b", response));
      end
      wait_startup();
      expect_register(ADDRESS_STATUS, 32'h0, 32'h7);
      for (int g = 0; g < GROUPS; g++) begin
        send(34, READ_ENTRY + g, stimulus::random_operands());
        send(35, READ_ENTRY + g, stimulus::random_operands());
      end
      drain();
      array_read(3, 35);

      // R8: core reset in each cycle of an array read, from the address handshake to the answer
      entry_value = {$urandom, $urandom};
      array_write(2, 300, entry_value);
      set_array_address(2, 300);
      control_write(ADDRESS_ARRAY_CMD, COMMAND_READ);
      duration = int'(axi_b_edge - axi_aw_edge);
      note($sformatf("array read answered %0d cycles after its address handshake", duration));
      for (int offset = 0; offset <= duration; offset++) begin
        longint reset_cycle;
        set_array_address(2, 300);
        count = axi_aw_count;
        fork
          axi_write(ADDRESS_ARRAY_CMD, COMMAND_READ, 4'hf, response, completed);
          begin
            while (axi_aw_count == count) @(negedge clk);
            wait_until(axi_aw_edge + offset);
            core_reset_assert();
            reset_cycle = cycle;
          end
        join
        if (!completed) fail($sformatf("array read with a core reset %0d cycles in got no answer", offset));
        else if (response === OKAY) begin
          // the answer may have left the core before the reset reached it
          if (offset + RESET_REACH + 2 < duration) begin
            fail($sformatf("array read with a core reset %0d cycles in answered OKAY", offset));
          end
        end else if (response !== SLVERR) fail($sformatf("array read with a core reset answered %b", response));
        note($sformatf("core reset %0d cycles after the address handshake: answer %b after %0d cycles", offset,
                       response, axi_b_edge - axi_aw_edge));
        wait_until(reset_cycle + 10);
        core_reset_release();
        wait_startup();

        // a core reset clears the read data and keeps the control side's registers
        expect_register(ADDRESS_ARRAY_RDATA_LO, 32'h0);
        expect_register(ADDRESS_ARRAY_RDATA_HI, 32'h0);
        expect_register(ADDRESS_ARRAY_ADDR, {11'b0, 5'd2, 7'b0, 9'd300});
      end
      check_counters();
      readback(5, 128, 4);
    endtask

    // axi_reset: S3, control reset during array reads with traffic running, R9
    static task automatic test_axi_reset();
      logic [31:0] value;
      logic [63:0] control_value;
      int duration;
      program_word_t word;
      int functional;
      int bypassed;

      random_programs(0, 6);
      // sets array 1 at the index from operand 0
      word = '0;
      word = stimulus::with_slot(word, 0, stimulus::make_slot(1, COND_TRUE, UPDATE_SET_A, UPDATE_KEEP, 3'd1, 3'd0, 1'b0, '0));
      load_program(7, stimulus::set_truth_table(word, 16'hffff));

      // test_mode bypasses the synchronizer's two flops, so the port is out of reset when the
      // first read allowed after the release arrives and takes it at once, one control cycle
      // sooner than in functional mode
      note("control reset with test_mode set");
      read_after_axi_release(functional);
      test_mode = 1'b1;
      read_after_axi_release(bypassed);
      test_mode = 1'b0;
      note($sformatf("first read after the release answered after %0d control cycles, %0d with test_mode set", functional,
                     bypassed));
      if (bypassed != 2 || functional != 3) begin
        fail($sformatf("first read after a control reset answered after %0d control cycles, %0d with test_mode set, expected 3 and 2",
                       functional, bypassed));
      end

      // the port's registers take and leave their reset state at edge 3 of each change of
      // axi_rst_n, and at edge 1 with test_mode set
      for (int mode = 0; mode < 2; mode++) begin
        int assertion;
        int deassertion;
        int expected;
        expected = mode == 0 ? 3 : 1;
        test_mode = mode[0];
        control_reset_edges(assertion, deassertion);
        test_mode = 1'b0;
        note($sformatf("control reset with test_mode %0d: a held response cut at edge %0d, a read taken at edge %0d of the release",
                       mode, assertion, deassertion));
        if (assertion != expected || deassertion != expected) begin
          fail($sformatf("control reset with test_mode %0d reached the port at edge %0d of the assertion and %0d of the release, not %0d",
                         mode, assertion, deassertion, expected));
        end
      end

      note("case S3: a core reset alone after an odd number of commands");
      if (commands_done % 2 == 0) array_write(1, 20, {$urandom, $urandom});
      array_write(1, 21, {$urandom, $urandom});
      send(21, 7, stimulus::random_operands());
      drain();
      core_reset();
      send(21, READ_ENTRY, stimulus::random_operands());
      drain();
      wait_cycles(20);
      send(21, READ_ENTRY, stimulus::random_operands());
      drain();

      note("case S3: a control reset alone after an odd number of commands");
      if (commands_done % 2 == 0) array_write(1, 22, {$urandom, $urandom});
      array_write(1, 23, {$urandom, $urandom});
      control_write(ADDRESS_PROG_INDEX, 32'h15);
      send(23, 7, stimulus::random_operands());
      drain();
      axi_wait_drive();
      axi_reset_assert();
      wait_cycles(20);
      axi_wait_drive();
      axi_reset_release();
      wait_cycles(40);

      // the control reset clears the control side's registers
      expect_register(ADDRESS_PROG_INDEX, 32'h0);
      expect_register(ADDRESS_ARRAY_ADDR, 32'h0);
      expect_register(ADDRESS_ARRAY_WDATA_LO, 32'h0);
      expect_register(ADDRESS_ARRAY_WDATA_HI, 32'h0);
      for (int w = 0; w < PROGRAM_WORD_BITS / 32; w++) expect_register(ADDRESS_PROG_STAGE + 16'(4 * w), 32'h0);
      send(23, READ_ENTRY, stimulus::random_operands());
      for (int g = 0; g < GROUPS; g++) send(0, READ_ENTRY + g, stimulus::random_operands());
      drain();

      // R9: the entry at array 0 index 0 differs from the one read when the reset comes
      note("control reset during array reads, traffic running");
      reserve(0);
      reserve(40);
      array_write(0, 0, {$urandom, $urandom});
      array_write(2, 40, {$urandom, $urandom});
      set_array_address(2, 40);
      control_write(ADDRESS_ARRAY_CMD, COMMAND_READ);
      duration = int'(axi_b_edge - axi_aw_edge);
      start_traffic(TRAFFIC_DISTINCT, 100, 0, 6);
      for (int offset = 0; offset <= duration + 2; offset += 2) begin
        logic [1:0] response;
        bit completed;
        int count;
        longint results_before;
        set_array_address(2, 40);
        count = axi_aw_count;
        fork
          axi_write(ADDRESS_ARRAY_CMD, COMMAND_READ, 4'hf, response, completed);
          begin
            while (axi_aw_count == count) @(negedge clk);
            wait_until(axi_aw_edge + offset);
            axi_wait_drive();
            axi_reset_assert();
          end
        join
        results_before = results_seen;
        wait_cycles(16);
        // at full load only the array read's own slot may go without a result
        if (results_seen - results_before < 14) begin
          fail($sformatf("%0d results in 16 cycles during a control reset", results_seen - results_before));
        end
        axi_wait_drive();
        axi_reset_release();

        // first access after the reset: the address register is cleared, so this reads array 0 index 0
        control_write(ADDRESS_ARRAY_CMD, COMMAND_READ);
        control_read(ADDRESS_ARRAY_RDATA_LO, value);
        control_value[31:0] = value;
        control_read(ADDRESS_ARRAY_RDATA_HI, value);
        control_value[63:32] = value;
        if (control_value !== model.read_entry(0, 0)) begin
          fail($sformatf("first array read after a control reset %0d cycles in gave %h, expected %h", offset,
                         control_value, model.read_entry(0, 0)));
        end

        // a plain register read in the first cycle after the reset
        axi_wait_drive();
        axi_reset_assert();
        wait_cycles(16);
        axi_wait_drive();
        axi_reset_release();
        expect_register(ADDRESS_ARRAY_ADDR, 32'h0);
        expect_register(ADDRESS_ID, ID_VALUE);
      end
      drain();
      reserved[0] = 0;
      reserved[40] = 0;
      check_counters();
      readback(0, 64);

      // a control reset cutting a clear: the core finishes it, STATUS shows the command running,
      // and the next command is held off until the core is idle
      note("control reset during a clear");
      fill(0, 32);
      begin
        logic [1:0] response;
        bit completed;
        int count;
        longint release_cycle;
        count = axi_aw_count;
        fork
          axi_write(ADDRESS_CLEAR, $urandom, 4'hf, response, completed);
          begin
            while (axi_aw_count == count) @(negedge clk);
            wait_cycles(20);
            axi_wait_drive();
            axi_reset_assert();
          end
        join
        wait_cycles(16);
        axi_wait_drive();
        axi_reset_release();
        release_cycle = cycle;
        expect_register(ADDRESS_STATUS, 32'h3, 32'h7);
        set_array_address(5, 7);
        control_write(ADDRESS_ARRAY_CMD, COMMAND_READ);
        if (axi_aw_edge < release_cycle + ENTRIES - 100) begin
          fail($sformatf("command taken %0d cycles after a control reset that cut a clear", axi_aw_edge - release_cycle));
        end
        expect_register(ADDRESS_STATUS, 32'h0, 32'h7);
        model.clear();
        array_read(5, 7);
      end
      readback(0, 32);
    endtask

    // workload: one request a cycle with indices distinct from every index in flight
    static task automatic test_workload();
      realtime window_start;
      longint results_start;
      longint counted;
      int window;
      window = 4000;
      for (int p = 0; p < 16; p++) load_program(p, stimulus::random_program(SLOTS - (p % 4) / 2, p % 2));
      start_traffic(TRAFFIC_DISTINCT, 100, 0, 16);
      wait_cycles(200);
      window_start = $realtime;
      results_start = results_seen;
      wait_cycles(window);
      counted = results_seen - results_start;
      $display("FIGURE txn_per_kcycle %0d", counted * 1000 / window);
      $display("FIGURE workload_start_ns %0d", longint'(window_start));
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      if (counted < window) fail($sformatf("%0d results in %0d cycles, less than one a cycle", counted, window));

      // half the programs commit and half abort, so every counter passes bit 14 and the
      // transaction count bit 15
      while (model.count_txn + result_queue.size() + outstanding.size() < 34000) @(negedge clk);
      drain();
      check_counters();
    endtask

    // latency: read latency and the write's landing, bounded from the ports for every bank
    static task automatic test_latency();
      int read_worst;
      int write_worst;
      read_worst = 0;
      write_worst = 0;
      for (int b = 0; b < BANKS; b++) begin
        program_word_t word;
        word = '0;
        for (int k = 0; k < SLOTS && k < ARRAYS_PER_BANK; k++) begin
          word = stimulus::with_slot(word, k, stimulus::make_slot(b * ARRAYS_PER_BANK + k, COND_TRUE, UPDATE_ADD, UPDATE_KEEP,
                                              3'(k), 3'd0, 1'b0, '0));
        end
        load_program(b, stimulus::set_truth_table(word, 16'hffff));
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int n = 0; n < 4; n++) begin
          int index;
          request_t writer;
          request_t follower;
          longint writer_credit;
          longint follower_credit;
          longint gap;
          int read_latency;
          int write_bound;
          index = n * 128 + $urandom_range(127);
          writer = make_request(index, b, stimulus::random_operands());
          follower = make_request(index, b, stimulus::random_operands());
          send_queue.push_back(writer);
          send_queue.push_back(follower);
          drain();
          writer_credit = -1;
          follower_credit = -1;
          for (longint c = results[writer.tag].request.arrival; c < results[follower.tag].cycle; c++) begin
            if (credit_stamp[c % RING] == c) begin
              if (writer_credit < 0) writer_credit = c;
              else if (follower_credit < 0) follower_credit = c;
            end
          end
          // grant one cycle before the credit; read data captured at E7, one edge before the predicate
          // and two before the result register
          read_latency = int'(results[writer.tag].cycle - writer_credit) - 1;
          // the follower's read address is sampled at its E4 and saw the write, so the write had
          // landed by the edge before it
          write_bound = int'((follower_credit - 1) - (writer_credit - 1)) + STAGE_READ_ADDRESS - 1;
          if (read_latency > read_worst) read_worst = read_latency;
          if (write_bound > write_worst) write_worst = write_bound;
          note($sformatf("bank %0d index %0d: read latency %0d, follower granted %0d cycles after the write, write landed within %0d",
                         b, index, read_latency, follower_credit - writer_credit, write_bound));
          if (read_latency > READ_LATENCY_BOUND) fail($sformatf("bank %0d read latency %0d", b, read_latency));
          if (write_bound > WRITE_LATENCY_BOUND) fail($sformatf("bank %0d write landing bound %0d", b, write_bound));
        end
      end
      $display("FIGURE read_latency_cycles %0d", read_worst);
      $display("FIGURE write_latency_cycles %0d", write_worst);
    endtask

    // four_state: a short run for the four-state simulator, outputs checked for unknowns throughout
    static task automatic test_four_state();
      random_programs(0, 4);
      start_traffic(TRAFFIC_POOL, 80, 0, 4);
      pool_base = 0;
      pool_size = 16;
      wait_cycles(300);
      drain();
      array_write(0, 3, {$urandom, $urandom});
      array_read(0, 3);
      check_counters();
      core_reset();
      axi_wait_drive();
      axi_reset_assert();
      wait_cycles(16);
      axi_wait_drive();
      axi_reset_release();
      readback(0, 16);
    endtask

  endclass

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    req_valid = 1'b0;
    req_index = '0;
    req_program = '0;
    req_operand = '0;
    req_tag = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    error_count = 0;
    core_monitor = 0;
    core_quiet = 0;
    axi_monitor = 0;
    axi_quiet = 0;
    startup_watch = 0;
    core_reset_cycle = 0;
    axi_reset_cycle = 0;
    traffic_mode = TRAFFIC_OFF;
    hold = 0;
    drop_requests = 0;
    drop_at_release = 0;
    sender_credits = 0;
    credit_pending = 0;
    sender_rst_n = 1'b0;
    sender_delay = 0;
    sender_release_edge = 0;
    requests_sent = 0;
    results_seen = 0;
    results_checked = 0;
    expected_lock_wait = 0;
    commands_done = 0;
    axi_aw_count = 0;
    distinct_next = 0;
    foreach (credit_stamp[i]) credit_stamp[i] = -1;
    foreach (result_stamp[i]) result_stamp[i] = -1;
    foreach (stage_shadow[w]) stage_shadow[w] = '0;
    array_index_shadow = '0;
    predict_on = 0;
    grants_predicted = 0;
    foreach (reserved[i]) reserved[i] = 0;
    foreach (index_unresolved[i]) index_unresolved[i] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    next_tag = $urandom;
    model = new();
    watchdog_limit = 120000;
    $display("test %s seed %0d clock %0.4f ns", test_name, seed, period_ns);

    sequences::start_run();
    case (test_name)
      "random": sequences::test_random();
      "order": sequences::test_order();
      "arrays": sequences::test_arrays();
      "r1_gating": sequences::test_r1_gating();
      "control": sequences::test_control();
      "clear": sequences::test_clear();
      "core_reset": sequences::test_core_reset();
      "axi_reset": sequences::test_axi_reset();
      "workload": sequences::test_workload();
      "latency": sequences::test_latency();
      "four_state": sequences::test_four_state();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    sequences::drain();

    $display("%0d requests, %0d results checked, %0d grants predicted, %0d errors", requests_sent, results_checked,
             grants_predicted, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && results_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
