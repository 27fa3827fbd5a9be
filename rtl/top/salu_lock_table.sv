module salu_lock_table
  import salu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // insert at the grant edge
  input  logic                  insert_valid,
  input  logic [INDEX_BITS-1:0] insert_index,

  // lookups, as the table stands after the coming edge's release
  input  logic [INDEX_BITS-1:0] arrival_index,
  output logic                  arrival_locked,
  input  logic [INDEX_BITS-1:0] control_index,
  output logic                  control_locked,

  // release at E10
  output logic                  release_valid,
  output logic [INDEX_BITS-1:0] release_index
);

  localparam int SLOT_BITS_LOCK = $clog2(LOCK_ENTRIES);
  localparam int HOLD_STAGES = STAGE_RELEASE;

  logic [LOCK_ENTRIES-1:0]   lock_valid;
  logic [INDEX_BITS-1:0]     lock_index [LOCK_ENTRIES];
  logic [LOCK_ENTRIES-1:0]   free_onehot;
  logic [SLOT_BITS_LOCK-1:0] free_slot;

  logic                      hold_valid [HOLD_STAGES];
  logic [INDEX_BITS-1:0]     hold_index [HOLD_STAGES];
  logic [SLOT_BITS_LOCK-1:0] hold_slot [HOLD_STAGES];
  logic [SLOT_BITS_LOCK-1:0] release_slot;

  logic                      arrival_hit;
  logic                      control_hit;
  logic                      arrival_released;
  logic                      control_released;

  // lowest free entry
  assign free_onehot = ~lock_valid & (lock_valid + LOCK_ENTRIES'(1));

  always_comb begin
    free_slot = '0;
    for (int s = 0; s < LOCK_ENTRIES; s++) begin
      if (free_onehot[s]) begin
        free_slot = SLOT_BITS_LOCK'(s);
      end
    end
  end

  // entry valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= '0;
    end else begin
      for (int s = 0; s < LOCK_ENTRIES; s++) begin
        if (insert_valid && free_onehot[s]) begin
          lock_valid[s] <= 1'b1;
        end else if (release_valid && release_slot == SLOT_BITS_LOCK'(s)) begin
          lock_valid[s] <= 1'b0;
        end
      end
    end
  end

  // the free entry takes the index every cycle, so the late grant reaches only the valid bit
  always_ff @(posedge clk) begin
    for (int s = 0; s < LOCK_ENTRIES; s++) begin
      if (free_onehot[s]) begin
        lock_index[s] <= insert_index;
      end
    end
  end

  // hold line from E0 to E9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < HOLD_STAGES; h++) begin
        hold_valid[h] <= 1'b0;
      end
    end else begin
      hold_valid[0] <= insert_valid;
      for (int h = 1; h < HOLD_STAGES; h++) begin
        hold_valid[h] <= hold_valid[h-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_index[0] <= insert_index;
    hold_slot[0] <= free_slot;
    for (int h = 1; h < HOLD_STAGES; h++) begin
      hold_index[h] <= hold_index[h-1];
      hold_slot[h] <= hold_slot[h-1];
    end
  end

  assign release_valid = hold_valid[HOLD_STAGES-1];
  assign release_index = hold_index[HOLD_STAGES-1];
  assign release_slot = hold_slot[HOLD_STAGES-1];

  // lookups
  always_comb begin
    arrival_hit = 1'b0;
    control_hit = 1'b0;
    for (int s = 0; s < LOCK_ENTRIES; s++) begin
      arrival_hit = arrival_hit | (lock_valid[s] & (lock_index[s] == arrival_index));
      control_hit = control_hit | (lock_valid[s] & (lock_index[s] == control_index));
    end
  end

  assign arrival_released = release_valid & (release_index == arrival_index);
  assign control_released = release_valid & (release_index == control_index);
  assign arrival_locked = arrival_hit & ~arrival_released;
  assign control_locked = control_hit & ~control_released;

  // one lock per index, and never more than the pipeline holds
  logic insert_hit;

  always_comb begin
    insert_hit = 1'b0;
    for (int s = 0; s < LOCK_ENTRIES; s++) begin
      insert_hit = insert_hit | (lock_valid[s] & (lock_index[s] == insert_index) & ~(release_valid & release_slot == SLOT_BITS_LOCK'(s)));
    end
  end

`ifndef SYNTHESIS
  // Checks start once the internal reset has been low at an edge, because gate-level runs
  // begin from random register states and this reset is itself a register.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | (rst_n === 1'b0);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) insert_valid |-> !insert_hit);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $countones(lock_valid) <= STAGE_RELEASE + 1);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) insert_valid |-> free_onehot != '0);
`endif

endmodule
