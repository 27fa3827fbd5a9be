module salu_scheduler
  import salu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // arrival from the input registers
  input  logic                    arrival_valid,
  input  logic [INDEX_BITS-1:0]   arrival_index,
  output logic [CREDITS-1:0]      entry_write,
  output logic                    arrival_wait,

  // buffered requests
  input  logic [INDEX_BITS-1:0]   entry_index [CREDITS],
  input  logic [PROGRAM_BITS-1:0] entry_program [CREDITS],

  // control transactions
  input  logic                    control_program_pending,
  input  logic                    control_access_pending,
  input  logic                    control_access_write,
  input  logic                    control_force,
  input  logic [INDEX_BITS-1:0]   control_index,
  output logic                    control_granted,
  input  logic                    clear_active,
  input  logic                    clear_issue,
  input  logic [INDEX_BITS-1:0]   clear_index,

  // program table port
  output logic                    program_enable,
  output logic                    program_write,
  output logic [PROGRAM_BITS-1:0] grant_program,

  // E0 registers
  output logic                    e0_valid,
  output logic                    e0_request,
  output logic                    e0_read,
  output logic                    e0_write,
  output logic                    e0_clear,
  output logic [CREDITS-1:0]      e0_entry,
  output logic [INDEX_BITS-1:0]   e0_index
);

  logic [CREDITS-1:0]    entry_valid;
  logic [CREDITS-1:0]    entry_blocked;
  logic [CREDITS-1:0]    entry_ready;
  logic [CREDITS-1:0]    older [CREDITS];

  logic                  control_locked_q;
  logic                  control_ready;
  logic                  access_slot;
  logic                  program_slot;
  logic                  request_enable;
  logic                  any_ready;
  logic                  request_grant;
  logic [CREDITS-1:0]    grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic                  insert_valid;

  logic                  arrival_locked;
  logic                  control_table_locked;
  logic                  release_valid;
  logic [INDEX_BITS-1:0] release_index;

  logic                  buffer_full;
  logic [CREDITS-1:0]    free_onehot;
  logic [CREDITS-1:0]    arrival_match;
  logic [CREDITS-1:0]    release_match;
  logic [CREDITS-1:0]    release_clear;
  logic [CREDITS-1:0]    control_match;
  logic                  arrival_waiting;
  logic                  arrival_control;
  logic                  arrival_blocked;
  logic                  control_insert;
  logic                  control_locked_next;
  logic [CREDITS-1:0]    valid_next;
  logic [CREDITS-1:0]    blocked_next;

  // arrival into the lowest free entry
  assign buffer_full = &entry_valid;
  assign free_onehot = ~entry_valid & (entry_valid + CREDITS'(1));
  assign entry_write = (arrival_valid & ~buffer_full) ? free_onehot : '0;

  // age order, one flop per pair, older[e][f] when entry f came first
  for (genvar e = 0; e < CREDITS; e++) begin : g_age_row
    assign older[e][e] = 1'b0;
    for (genvar f = e + 1; f < CREDITS; f++) begin : g_age_pair
      logic second_older;

      always_ff @(posedge clk) begin
        if (entry_write[e]) begin
          second_older <= 1'b1;
        end else if (entry_write[f]) begin
          second_older <= 1'b0;
        end
      end

      assign older[e][f] = second_older;
      assign older[f][e] = ~second_older;
    end
  end

  // grant cycle from registered ready bits to the program number
  assign control_ready = control_program_pending | (control_access_pending & ~control_locked_q);
  assign request_enable = ~clear_active & ~(control_ready & control_force);
  assign any_ready = |entry_ready;
  assign request_grant = request_enable & any_ready;

  always_comb begin
    for (int e = 0; e < CREDITS; e++) begin
      grant[e] = request_enable & entry_ready[e] & ~|(entry_ready & older[e]);
    end
  end

  always_comb begin
    grant_program = '0;
    grant_index = '0;
    for (int e = 0; e < CREDITS; e++) begin
      grant_program = grant_program | (grant[e] ? entry_program[e] : '0);
      grant_index = grant_index | (grant[e] ? entry_index[e] : '0);
    end
    grant_index = grant_index | (access_slot ? control_index : '0);
    grant_index = grant_index | (clear_issue ? clear_index : '0);
  end

  // control slots take a cycle that no request wants, or any cycle once forced
  assign control_granted = control_ready & (control_force | ~any_ready);
  assign access_slot = control_granted & control_access_pending;
  assign program_slot = control_granted & control_program_pending;

  // the macros may read in a cycle without a grant, which keeps the enable off the pick
  assign program_enable = any_ready | control_program_pending;
  assign program_write = program_slot;

  // lock table
  assign insert_valid = request_grant | access_slot;

  salu_lock_table u_lock_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .insert_valid   (insert_valid),
    .insert_index   (grant_index),
    .arrival_index  (arrival_index),
    .arrival_locked (arrival_locked),
    .control_index  (control_index),
    .control_locked (control_table_locked),
    .release_valid  (release_valid),
    .release_index  (release_index)
  );

  // index compares, all from registers and off the grant path
  always_comb begin
    for (int e = 0; e < CREDITS; e++) begin
      arrival_match[e] = entry_valid[e] & (entry_index[e] == arrival_index);
      release_match[e] = entry_valid[e] & (entry_index[e] == release_index);
      control_match[e] = entry_valid[e] & (entry_index[e] == control_index);
    end
  end

  always_comb begin
    for (int e = 0; e < CREDITS; e++) begin
      release_clear[e] = release_valid & release_match[e] & ~|(release_match & older[e]);
    end
  end

  assign arrival_waiting = |arrival_match;
  assign arrival_control = access_slot & (control_index == arrival_index);
  assign arrival_blocked = arrival_locked | arrival_waiting | arrival_control;
  assign arrival_wait = |entry_write & arrival_blocked;

  // blocked bits
  always_comb begin
    for (int e = 0; e < CREDITS; e++) begin
      valid_next[e] = entry_write[e] | (entry_valid[e] & ~grant[e]);
      if (entry_write[e]) begin
        blocked_next[e] = arrival_blocked;
      end else if (access_slot && control_match[e]) begin
        blocked_next[e] = 1'b1;
      end else if (release_clear[e]) begin
        blocked_next[e] = 1'b0;
      end else begin
        blocked_next[e] = entry_blocked[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_ready <= valid_next & ~blocked_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_blocked <= blocked_next;
  end

  // control index locked after this edge
  assign control_insert = |(grant & control_match);
  assign control_locked_next = control_table_locked | control_insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_locked_q <= 1'b0;
    end else begin
      control_locked_q <= control_locked_next;
    end
  end

  // E0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_request <= 1'b0;
      e0_read <= 1'b0;
      e0_write <= 1'b0;
      e0_clear <= 1'b0;
      e0_entry <= '0;
    end else begin
      e0_valid <= request_grant | access_slot | clear_issue;
      e0_request <= request_grant;
      e0_read <= access_slot & ~control_access_write;
      e0_write <= access_slot & control_access_write;
      e0_clear <= clear_issue;
      e0_entry <= grant;
    end
  end

  always_ff @(posedge clk) begin
    e0_index <= grant_index;
  end

`ifndef SYNTHESIS
  // Checks start once the internal reset has been low at an edge, because gate-level runs
  // begin from random register states and this reset is itself a register.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | (rst_n === 1'b0);
  end

  // grant rules
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (grant & ~(entry_valid & ~entry_blocked)) == '0);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) entry_ready == (entry_valid & ~entry_blocked));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0({request_grant, control_granted, clear_issue}));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) clear_issue |-> clear_active);
`endif

endmodule
