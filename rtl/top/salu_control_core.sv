module salu_control_core
  import salu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         axi_rst_n,

  // command from the control port, held until answered
  input  logic                         command_toggle,
  input  logic                         command_program,
  input  logic                         command_access,
  input  logic                         command_access_write,
  input  logic [PROGRAM_BITS-1:0]      command_program_index,
  input  logic [PROGRAM_WORD_BITS-1:0] command_program_word,
  input  logic [INDEX_BITS-1:0]        command_index,
  input  logic [ARRAY_FIELD_BITS-1:0]  command_array,
  input  logic [DATA_BITS-1:0]         command_data,

  // answer to the control port
  output logic                         answer_toggle,
  output logic                         answer_error,
  output logic                         busy,
  output logic                         clear_active,
  output logic [DATA_BITS-1:0]         read_data,

  // scheduler
  output logic                         control_program_pending,
  output logic                         control_access_pending,
  output logic                         control_access_write,
  output logic                         control_force,
  output logic [INDEX_BITS-1:0]        control_index,
  input  logic                         control_granted,
  output logic                         clear_issue,
  output logic [INDEX_BITS-1:0]        clear_index,
  input  logic                         flight_empty,

  // program table
  output logic [PROGRAM_BITS-1:0]      control_program_index,
  output logic [PROGRAM_WORD_BITS-1:0] control_program_word,
  output logic [ARRAY_FIELD_BITS-1:0]  control_array,
  output logic [DATA_BITS-1:0]         control_data,

  // completion
  input  logic                         e8_valid,
  input  logic                         e8_read,
  input  logic [DATA_BITS-1:0]         slot0_value,
  input  logic                         e9_write
);

  localparam int WAIT_BITS = $clog2(CONTROL_WAIT_LIMIT + 1);

  typedef enum logic [3:0] {
    IDLE,
    PROGRAM_CHECK,
    PROGRAM_WAIT,
    ACCESS_SETUP,
    ACCESS_WAIT,
    ACCESS_FLIGHT,
    CLEAR_DRAIN,
    CLEAR_ISSUE,
    CLEAR_TAIL
  } state_t;

  state_t                 state;
  logic                   command_seen;
  logic                   accept;
  logic                   program_clk;
  logic                   argument_clk;
  logic [WAIT_BITS-1:0]   wait_count;
  logic                   program_refused;
  slot_t                  check_slot [SLOTS];

  // a new toggle is a command, and while either side is in reset the copy only follows
  assign accept = (state == IDLE) & (command_toggle != command_seen) & axi_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n || accept) begin
      command_seen <= command_toggle;
    end
  end

  // arguments owned by the core until answered
  salu_clock_gate u_program_gate (
    .clk         (clk),
    .enable      (accept & command_program),
    .test_enable (scan_en),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge program_clk) begin
    control_program_word <= command_program_word;
    control_program_index <= command_program_index;
  end

  salu_clock_gate u_argument_gate (
    .clk         (clk),
    .enable      (accept & command_access),
    .test_enable (scan_en),
    .gated_clk   (argument_clk)
  );

  always_ff @(posedge argument_clk) begin
    control_index <= command_index;
    control_array <= command_array;
    control_data <= command_data;
    control_access_write <= command_access_write;
  end

  // refused for an array out of range or one array in two enabled slots
  always_comb begin
    program_refused = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      check_slot[k] = control_program_word[k*SLOT_BITS +: SLOT_BITS];
    end
    for (int k = 0; k < SLOTS; k++) begin
      program_refused = program_refused | (check_slot[k].enable & (check_slot[k].array >= ARRAY_FIELD_BITS'(ARRAYS)));
      for (int l = k + 1; l < SLOTS; l++) begin
        program_refused = program_refused | (check_slot[k].enable & check_slot[l].enable & (check_slot[k].array == check_slot[l].array));
      end
    end
  end

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      answer_toggle <= 1'b0;
      answer_error <= 1'b0;
      wait_count <= '0;
      clear_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (accept) begin
            if (command_program) begin
              state <= PROGRAM_CHECK;
            end else if (command_access) begin
              state <= ACCESS_SETUP;
            end else begin
              state <= CLEAR_DRAIN;
            end
          end
        end

        PROGRAM_CHECK: begin
          wait_count <= wait_count + WAIT_BITS'(1);
          if (program_refused) begin
            answer_toggle <= ~answer_toggle;
            answer_error <= 1'b1;
            state <= IDLE;
          end else begin
            state <= PROGRAM_WAIT;
          end
        end

        PROGRAM_WAIT: begin
          if (control_granted) begin
            answer_toggle <= ~answer_toggle;
            answer_error <= 1'b0;
            state <= IDLE;
          end else if (!control_force) begin
            wait_count <= wait_count + WAIT_BITS'(1);
          end
        end

        // one cycle for the lock lookup of the new index
        ACCESS_SETUP: begin
          wait_count <= wait_count + WAIT_BITS'(1);
          state <= ACCESS_WAIT;
        end

        ACCESS_WAIT: begin
          if (control_granted) begin
            state <= ACCESS_FLIGHT;
          end else if (!control_force) begin
            wait_count <= wait_count + WAIT_BITS'(1);
          end
        end

        ACCESS_FLIGHT: begin
          if ((e8_valid && e8_read) || e9_write) begin
            answer_toggle <= ~answer_toggle;
            answer_error <= 1'b0;
            state <= IDLE;
          end
        end

        CLEAR_DRAIN: begin
          clear_index <= '0;
          if (flight_empty) begin
            state <= CLEAR_ISSUE;
          end
        end

        CLEAR_ISSUE: begin
          clear_index <= clear_index + INDEX_BITS'(1);
          if (clear_index == INDEX_BITS'(ENTRIES - 1)) begin
            state <= CLEAR_TAIL;
          end
        end

        CLEAR_TAIL: begin
          if (flight_empty) begin
            answer_toggle <= ~answer_toggle;
            answer_error <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign control_force = wait_count == WAIT_BITS'(CONTROL_WAIT_LIMIT);
  assign control_program_pending = state == PROGRAM_WAIT;
  assign control_access_pending = state == ACCESS_WAIT;
  assign clear_issue = state == CLEAR_ISSUE;
  assign clear_active = (state == CLEAR_DRAIN) | (state == CLEAR_ISSUE) | (state == CLEAR_TAIL);
  assign busy = state != IDLE;

  // ARRAY_RDATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (e8_valid && e8_read) begin
      read_data <= slot0_value;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the internal reset has been low at an edge, because gate-level runs
  // begin from random register states and this reset is itself a register.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | (rst_n === 1'b0);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) control_granted |-> (state == PROGRAM_WAIT || state == ACCESS_WAIT));
`endif

endmodule
