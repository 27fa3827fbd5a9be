module salu_control_port
  import salu_pkg::*;
(
  input  logic                         axi_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // AXI4-Lite slave
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDRESS_BITS-1:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]     s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDRESS_BITS-1:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]     s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // core status, registers of the clk domain read directly
  input  logic                         core_in_reset,
  input  logic                         core_busy,
  input  logic                         core_clear_active,
  input  logic                         answer_toggle,
  input  logic                         answer_error,
  input  logic [DATA_BITS-1:0]         core_read_data,
  input  logic [AXI_DATA_BITS-1:0]     count_transactions,
  input  logic [AXI_DATA_BITS-1:0]     count_commits,
  input  logic [AXI_DATA_BITS-1:0]     count_aborts,
  input  logic [AXI_DATA_BITS-1:0]     count_lock_waits,

  // command to the core, held until answered
  output logic                         command_toggle,
  output logic                         command_program,
  output logic                         command_access,
  output logic                         command_access_write,
  output logic [PROGRAM_BITS-1:0]      program_index,
  output logic [PROGRAM_WORD_BITS-1:0] program_stage,
  output logic [INDEX_BITS-1:0]        array_index,
  output logic [ARRAY_FIELD_BITS-1:0]  array_number,
  output logic [DATA_BITS-1:0]         write_data
);

  localparam int STAGE_SELECT_BITS = $clog2(PROGRAM_WORD_BITS / AXI_DATA_BITS);
  localparam int STRB_BITS = AXI_DATA_BITS / 8;
  localparam int STAGE_WORDS = PROGRAM_WORD_BITS / AXI_DATA_BITS;

  // register map, byte addresses
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_ID = 16'h0000;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_CONFIG = 16'h0004;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_PROG_INDEX = 16'h0010;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_PROG_WRITE = 16'h0014;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_ARRAY_ADDR = 16'h0020;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_WDATA_LO = 16'h0024;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_WDATA_HI = 16'h0028;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_RDATA_LO = 16'h002C;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_RDATA_HI = 16'h0030;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_ARRAY_CMD = 16'h0034;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_CLEAR = 16'h0038;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_COUNT_TXN = 16'h0040;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_COUNT_COMMIT = 16'h0044;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_COUNT_ABORT = 16'h0048;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_COUNT_LOCK_WAIT = 16'h004C;
  localparam logic [AXI_ADDRESS_BITS-1:0] ADDRESS_PROG_STAGE = 16'h0100;

  localparam logic [AXI_DATA_BITS-1:0] ID_VALUE = 32'h5341_4C55;
  localparam logic [AXI_DATA_BITS-1:0] ARRAY_CMD_READ = 32'd1;
  localparam logic [AXI_DATA_BITS-1:0] ARRAY_CMD_WRITE = 32'd2;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    COMMAND_WAIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } state_t;

  state_t                      state;
  logic                        taken_in_reset;
  logic                        answer_seen;
  logic                        answer_arrived;

  logic                        live_command;
  logic                        hold_command;
  logic [AXI_ADDRESS_BITS-3:0] address_word;
  logic [AXI_DATA_BITS-1:0]    data;
  logic [STRB_BITS-1:0]        strobe;
  logic [AXI_DATA_BITS-1:0]    byte_mask;
  logic                        hit_prog_index;
  logic                        hit_array_addr;
  logic                        hit_wdata_lo;
  logic                        hit_wdata_hi;
  logic                        hit_prog_write;
  logic                        hit_array_cmd;
  logic                        hit_clear;
  logic                        hit_stage;
  logic [STAGE_WORDS-1:0]      stage_select;
  logic                        write_register;
  logic                        write_command;
  logic                        command_valid;
  logic                        write_now;

  logic                        read_mapped;
  logic [AXI_DATA_BITS-1:0]    read_value;

  function automatic logic [AXI_DATA_BITS-1:0] merge(input logic [AXI_DATA_BITS-1:0] old_value,
                                                     input logic [AXI_DATA_BITS-1:0] new_value,
                                                     input logic [AXI_DATA_BITS-1:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // a command write waits, with nothing else served, while the core still owns an older command
  assign live_command = (s_axi_awaddr[AXI_ADDRESS_BITS-1:2] == ADDRESS_PROG_WRITE[AXI_ADDRESS_BITS-1:2]) | (s_axi_awaddr[AXI_ADDRESS_BITS-1:2] == ADDRESS_ARRAY_CMD[AXI_ADDRESS_BITS-1:2]) | (s_axi_awaddr[AXI_ADDRESS_BITS-1:2] == ADDRESS_CLEAR[AXI_ADDRESS_BITS-1:2]);
  assign hold_command = live_command & core_busy;

  // the payload is stable from valid to the handshake, so it is taken when the access is taken
  always_ff @(posedge axi_clk) begin
    if (state == IDLE) begin
      if (s_axi_awvalid && s_axi_wvalid) begin
        address_word <= s_axi_awaddr[AXI_ADDRESS_BITS-1:2];
        data <= s_axi_wdata;
        strobe <= s_axi_wstrb;
      end else begin
        address_word <= s_axi_araddr[AXI_ADDRESS_BITS-1:2];
      end
    end
  end

  // decode in the handshake cycle, from the taken payload
  always_comb begin
    for (int i = 0; i < STRB_BITS; i++) begin
      byte_mask[i*8 +: 8] = {8{strobe[i]}};
    end
  end

  assign hit_prog_index = (address_word == ADDRESS_PROG_INDEX[AXI_ADDRESS_BITS-1:2]);
  assign hit_array_addr = (address_word == ADDRESS_ARRAY_ADDR[AXI_ADDRESS_BITS-1:2]);
  assign hit_wdata_lo = (address_word == ADDRESS_WDATA_LO[AXI_ADDRESS_BITS-1:2]);
  assign hit_wdata_hi = (address_word == ADDRESS_WDATA_HI[AXI_ADDRESS_BITS-1:2]);
  assign hit_prog_write = (address_word == ADDRESS_PROG_WRITE[AXI_ADDRESS_BITS-1:2]);
  assign hit_array_cmd = (address_word == ADDRESS_ARRAY_CMD[AXI_ADDRESS_BITS-1:2]);
  assign hit_clear = (address_word == ADDRESS_CLEAR[AXI_ADDRESS_BITS-1:2]);
  assign hit_stage = address_word[AXI_ADDRESS_BITS-3:STAGE_SELECT_BITS] == ADDRESS_PROG_STAGE[AXI_ADDRESS_BITS-1:STAGE_SELECT_BITS+2];

  always_comb begin
    for (int w = 0; w < STAGE_WORDS; w++) begin
      stage_select[w] = hit_stage & (address_word[STAGE_SELECT_BITS-1:0] == STAGE_SELECT_BITS'(w));
    end
  end

  assign write_now = state == WRITE_ACCEPT;
  assign write_register = hit_prog_index | hit_array_addr | hit_wdata_lo | hit_wdata_hi | hit_stage;
  assign write_command = hit_prog_write | hit_array_cmd | hit_clear;
  assign command_valid = ~hit_array_cmd | (((data == ARRAY_CMD_READ) | (data == ARRAY_CMD_WRITE)) & (array_number < ARRAY_FIELD_BITS'(ARRAYS)));

  // an answer is a change of the core's toggle
  assign answer_arrived = answer_toggle != answer_seen;

  always_ff @(posedge axi_clk) begin
    answer_seen <= answer_toggle;
  end

  // transfer sequence: one access at a time, writes first
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      taken_in_reset <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
      command_toggle <= 1'b0;
      command_program <= 1'b0;
      command_access <= 1'b0;
      command_access_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            if (!hold_command) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              taken_in_reset <= core_in_reset;
              state <= WRITE_ACCEPT;
            end
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (write_register) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESPONSE_OKAY;
            state <= WRITE_RESPONSE;
          end else if (write_command && command_valid && !core_in_reset && !taken_in_reset) begin
            command_toggle <= ~command_toggle;
            command_program <= hit_prog_write;
            command_access <= hit_array_cmd;
            command_access_write <= data == ARRAY_CMD_WRITE;
            state <= COMMAND_WAIT;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESPONSE_SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        // a core reset ends the command, and its toggle change is not an answer
        COMMAND_WAIT: begin
          if (core_in_reset) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESPONSE_SLVERR;
            state <= WRITE_RESPONSE;
          end else if (answer_arrived) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rdata <= read_value;
          s_axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
          state <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read-write registers, cleared by the control reset
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      program_index <= '0;
      array_index <= '0;
      array_number <= '0;
      write_data <= '0;
    end else if (write_now) begin
      if (hit_prog_index) begin
        program_index <= PROGRAM_BITS'(merge(AXI_DATA_BITS'(program_index), data, byte_mask));
      end
      if (hit_array_addr) begin
        array_index <= INDEX_BITS'(merge(AXI_DATA_BITS'(array_index), data, byte_mask));
        array_number <= ARRAY_FIELD_BITS'(merge(AXI_DATA_BITS'(array_number) << 16, data, byte_mask) >> 16);
      end
      if (hit_wdata_lo) begin
        write_data[31:0] <= merge(write_data[31:0], data, byte_mask);
      end
      if (hit_wdata_hi) begin
        write_data[63:32] <= merge(write_data[63:32], data, byte_mask);
      end
    end
  end

  // program staging words, each gated on its own write
  for (genvar w = 0; w < STAGE_WORDS; w++) begin : g_stage
    logic                     stage_clk;
    logic [AXI_DATA_BITS-1:0] stage_word;

    salu_clock_gate u_stage_gate (
      .clk         (axi_clk),
      .enable      (~rst_n | (write_now & stage_select[w])),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage_word <= '0;
      end else begin
        stage_word <= merge(stage_word, data, byte_mask);
      end
    end

    assign program_stage[w*AXI_DATA_BITS +: AXI_DATA_BITS] = stage_word;
  end

  // read decode in the handshake cycle, with status bits 0 and 1 held at 0 while the core is in reset
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (address_word)
      ADDRESS_ID[AXI_ADDRESS_BITS-1:2]: read_value = ID_VALUE;
      ADDRESS_CONFIG[AXI_ADDRESS_BITS-1:2]: read_value = {16'd0, 8'(ARRAYS), 8'(ARRAYS_PER_BANK)};
      ADDRESS_STATUS[AXI_ADDRESS_BITS-1:2]: read_value = {29'd0, core_in_reset, core_clear_active & ~core_in_reset, core_busy & ~core_in_reset};
      ADDRESS_PROG_INDEX[AXI_ADDRESS_BITS-1:2]: read_value = AXI_DATA_BITS'(program_index);
      ADDRESS_ARRAY_ADDR[AXI_ADDRESS_BITS-1:2]: read_value = (AXI_DATA_BITS'(array_number) << 16) | AXI_DATA_BITS'(array_index);
      ADDRESS_WDATA_LO[AXI_ADDRESS_BITS-1:2]: read_value = write_data[31:0];
      ADDRESS_WDATA_HI[AXI_ADDRESS_BITS-1:2]: read_value = write_data[63:32];
      ADDRESS_RDATA_LO[AXI_ADDRESS_BITS-1:2]: read_value = core_read_data[31:0];
      ADDRESS_RDATA_HI[AXI_ADDRESS_BITS-1:2]: read_value = core_read_data[63:32];
      ADDRESS_COUNT_TXN[AXI_ADDRESS_BITS-1:2]: read_value = count_transactions;
      ADDRESS_COUNT_COMMIT[AXI_ADDRESS_BITS-1:2]: read_value = count_commits;
      ADDRESS_COUNT_ABORT[AXI_ADDRESS_BITS-1:2]: read_value = count_aborts;
      ADDRESS_COUNT_LOCK_WAIT[AXI_ADDRESS_BITS-1:2]: read_value = count_lock_waits;
      default: begin
        if (hit_stage) begin
          read_value = program_stage[address_word[STAGE_SELECT_BITS-1:0]*AXI_DATA_BITS +: AXI_DATA_BITS];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

endmodule
