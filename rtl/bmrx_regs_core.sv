// -----------------------------------------------------------------------------
// bmrx_regs_core.sv  Core-side registers, profile table and counters
// -----------------------------------------------------------------------------

module bmrx_regs_core (
  input  logic             clk,
  input  logic             rst_n,

  // request from the fabric side, synchronized level
  input  logic             req,
  input  logic             req_write,
  input  logic [4:0]       req_index,
  input  logic [31:0]      req_wdata,
  input  logic [73:0]      req_profile,
  input  logic [1:0]       req_port,
  input  logic [7:0]       req_onu,
  input  logic [16:0]      req_eqd,
  input  logic [1:0]       req_eqd_profile,

  // acknowledge, held with its data until req falls
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic [63:0]      ack_context,

  // core registers
  output logic [16:0]      frame_len,
  output logic [3:0][73:0] profiles,

  // context command
  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic [1:0]       cmd_op,
  output logic [1:0]       cmd_port,
  output logic [7:0]       cmd_onu,
  output logic [16:0]      cmd_eqd,
  output logic [1:0]       cmd_profile,
  input  logic             cmd_done,
  input  logic [63:0]      cmd_data,

  // status pulses
  input  logic [3:0]       burst_done,
  input  logic [3:0]       late,
  input  logic [3:0]       lost,
  input  logic             released
);

  localparam logic [4:0] REG_FRAME_LEN   = 5'd3;
  localparam logic [4:0] REG_PROF_COMMIT = 5'd7;
  localparam logic [4:0] REG_CTX_CMD     = 5'd10;
  localparam logic [4:0] REG_RELEASED    = 5'd20;

  localparam logic [16:0] FRAME_LEN_RESET = 17'd77760;

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] burst_count;
  logic [3:0][7:0]  late_count;
  logic [3:0][7:0]  lost_count;
  logic [15:0]      released_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count    <= '0;
      late_count     <= '0;
      lost_count     <= '0;
      released_count <= 16'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (burst_done[p]) begin
          burst_count[p] <= burst_count[p] + 16'd1;
        end
        if (late[p] && late_count[p] != 8'hFF) begin
          late_count[p] <= late_count[p] + 8'd1;
        end
        if (lost[p] && lost_count[p] != 8'hFF) begin
          lost_count[p] <= lost_count[p] + 8'd1;
        end
      end
      if (released && released_count != 16'hFFFF) begin
        released_count <= released_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request execution
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    CONTEXT,
    RESPONSE,
    DONE
  } state_t;

  state_t state;

  // The request fields come from the fabric clock and are stable while req
  // is high. They are decoded into strobes in the first cycle, and the wide
  // table write follows in the next, so the decode does not drive its fanout.
  logic        start;
  logic        context_command;
  logic [31:0] read_value;
  logic        frame_len_write;
  logic [3:0]  commit;

  // A request starts once. A core reset returns the state machine to IDLE
  // while req may still be high, and starting again would reload the read
  // data from registers that the reset is clearing, after the fabric side
  // has taken the acknowledge, and repeat a write after the reset. The flag
  // has no reset and clears only when req falls.
  logic req_taken;

  always_ff @(posedge clk) begin
    if (start) begin
      req_taken <= 1'b1;
    end else if (!req) begin
      req_taken <= 1'b0;
    end
  end

  assign start           = state == IDLE && req && !req_taken;
  assign context_command = req_write && req_index == REG_CTX_CMD
                        && req_wdata[31:2] == 30'd0 && req_wdata[1:0] != 2'd0;

  always_comb begin
    if (req_index >= 5'd16 && req_index < REG_RELEASED) begin
      read_value = {lost_count[req_index[1:0]], late_count[req_index[1:0]], burst_count[req_index[1:0]]};
    end else if (req_index == REG_RELEASED) begin
      read_value = {16'd0, released_count};
    end else if (req_index == REG_FRAME_LEN) begin
      read_value = {15'd0, frame_len};
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_len_write <= 1'b0;
      commit          <= 4'd0;
    end else begin
      frame_len_write <= start && req_write && req_index == REG_FRAME_LEN;
      for (int i = 0; i < 4; i++) begin
        commit[i] <= start && req_write && req_index == REG_PROF_COMMIT && req_wdata[1:0] == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_len <= FRAME_LEN_RESET;
      profiles  <= '0;
    end else begin
      if (frame_len_write) begin
        frame_len <= req_wdata[16:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (commit[i]) begin
          profiles[i] <= req_profile;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (context_command) begin
            cmd_valid <= 1'b1;
            state     <= CONTEXT;
          end else begin
            ack   <= 1'b1;
            state <= DONE;
          end
        end

        CONTEXT: begin
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            state     <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (cmd_done) begin
            ack   <= 1'b1;
            state <= DONE;
          end
        end

        default: begin
          if (!req) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The fabric side can still take the acknowledge in the first clk_fab
  // cycle or two of a core reset, so the read data has no reset and holds
  // until the next request.
  always_ff @(posedge clk) begin
    if (start) begin
      ack_rdata <= req_write ? 32'd0 : read_value;
    end
    if (state == RESPONSE && cmd_done) begin
      ack_context <= cmd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cmd_op      <= req_wdata[1:0];
      cmd_port    <= req_port;
      cmd_onu     <= req_onu;
      cmd_eqd     <= req_eqd;
      cmd_profile <= req_eqd_profile;
    end
  end

endmodule
