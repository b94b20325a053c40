// -----------------------------------------------------------------------------
// bmrx_ctx_arb.sv  ONU context SRAM arbiter and merge
// -----------------------------------------------------------------------------

module bmrx_ctx_arb (
  input  logic             clk,
  input  logic             rst_n,
  output logic             init_done,

  // grant aligner lookup
  input  logic             lookup_valid,
  output logic             lookup_ready,
  input  logic [1:0]       lookup_port,
  input  logic [7:0]       lookup_onu,
  output logic             lookup_done,
  output logic [16:0]      lookup_eqd,
  output logic [1:0]       lookup_profile,

  // formatter counter update
  input  logic             upd_valid,
  output logic             upd_ready,
  input  logic [1:0]       upd_port,
  input  logic [7:0]       upd_onu,
  input  logic [15:0]      upd_corrected,
  input  logic [7:0]       upd_uncorrectable,

  // register command
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [1:0]       cmd_op,
  input  logic [1:0]       cmd_port,
  input  logic [7:0]       cmd_onu,
  input  logic [16:0]      cmd_eqd,
  input  logic [1:0]       cmd_profile,
  output logic             cmd_done,
  output logic [63:0]      cmd_data,

  // context SRAMs
  output logic [3:0]       ctx_ce,
  output logic [3:0]       ctx_we,
  output logic [3:0][7:0]  ctx_addr,
  output logic [3:0][63:0] ctx_wdata,
  input  logic [3:0][63:0] ctx_rdata
);

  // ---------------------------------------------------------------------------
  // Operation kinds
  // ---------------------------------------------------------------------------

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_UPDATE = 3'd1;
  localparam logic [2:0] KIND_READ   = 3'd2;
  localparam logic [2:0] KIND_WRITE  = 3'd3;
  localparam logic [2:0] KIND_CLEAR  = 3'd4;

  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // ---------------------------------------------------------------------------
  // Clearing sweep
  // ---------------------------------------------------------------------------

  logic       sweeping;
  logic [7:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping   <= 1'b1;
      sweep_addr <= 8'd0;
      init_done  <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweeping  <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline stage registers
  // ---------------------------------------------------------------------------

  // s1 reads the SRAM, s2 receives its data, s3 merges, s4 writes back
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [1:0]  s1_port;
  logic [7:0]  s1_onu;
  logic [23:0] s1_payload;

  logic        s2_valid;
  logic [2:0]  s2_kind;
  logic [1:0]  s2_port;
  logic [7:0]  s2_onu;
  logic [23:0] s2_payload;

  logic        s3_valid;
  logic [2:0]  s3_kind;
  logic [1:0]  s3_port;
  logic [7:0]  s3_onu;
  logic [23:0] s3_payload;
  logic [63:0] s3_word;

  logic        s4_write;
  logic [1:0]  s4_port;
  logic [7:0]  s4_onu;
  logic [63:0] s4_word;

  logic s1_merge;
  logic s2_merge;
  logic s3_merge;

  assign s1_merge = s1_valid && (s1_kind == KIND_UPDATE || s1_kind == KIND_WRITE || s1_kind == KIND_CLEAR);
  assign s2_merge = s2_valid && (s2_kind == KIND_UPDATE || s2_kind == KIND_WRITE || s2_kind == KIND_CLEAR);
  assign s3_merge = s3_valid && (s3_kind == KIND_UPDATE || s3_kind == KIND_WRITE || s3_kind == KIND_CLEAR);

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // A request is held while a merge to its word sits in s1 or s2, because that
  // write lands after the request would read. A merge in s3 writes in the next
  // cycle and owns its SRAM then, so its whole port is held for one cycle.
  function automatic logic blocked(input logic [1:0] port, input logic [7:0] onu);
    return (s1_merge && s1_port == port && s1_onu == onu)
        || (s2_merge && s2_port == port && s2_onu == onu)
        || (s3_merge && s3_port == port);
  endfunction

  logic lookup_ok;
  logic upd_ok;
  logic cmd_ok;

  assign lookup_ok = lookup_valid && init_done && !blocked(lookup_port, lookup_onu);
  assign upd_ok    = upd_valid && init_done && !blocked(upd_port, upd_onu);
  assign cmd_ok    = cmd_valid && init_done && !blocked(cmd_port, cmd_onu);

  // fixed priority: lookup, update, register
  assign lookup_ready = lookup_ok;
  assign upd_ready    = upd_ok && !lookup_ok;
  assign cmd_ready    = cmd_ok && !lookup_ok && !upd_ok;

  logic [2:0] cmd_kind;

  always_comb begin
    case (cmd_op)
      OP_WRITE: cmd_kind = KIND_WRITE;
      OP_CLEAR: cmd_kind = KIND_CLEAR;
      default:  cmd_kind = KIND_READ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_port  <= 2'd0;
      s1_onu   <= 8'd0;
    end else begin
      s1_valid <= lookup_ready || upd_ready || cmd_ready;
      if (lookup_ok) begin
        s1_port <= lookup_port;
        s1_onu  <= lookup_onu;
      end else if (upd_ok) begin
        s1_port <= upd_port;
        s1_onu  <= upd_onu;
      end else begin
        s1_port <= cmd_port;
        s1_onu  <= cmd_onu;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_ok) begin
      s1_kind    <= KIND_LOOKUP;
      s1_payload <= 24'd0;
    end else if (upd_ok) begin
      s1_kind    <= KIND_UPDATE;
      s1_payload <= {upd_uncorrectable, upd_corrected};
    end else begin
      s1_kind    <= cmd_kind;
      s1_payload <= {5'd0, cmd_profile, cmd_eqd};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind    <= s1_kind;
    s2_port    <= s1_port;
    s2_onu     <= s1_onu;
    s2_payload <= s1_payload;

    s3_kind    <= s2_kind;
    s3_port    <= s2_port;
    s3_onu     <= s2_onu;
    s3_payload <= s2_payload;
    s3_word    <= ctx_rdata[s2_port];
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  logic [16:0] corrected_sum;
  logic [8:0]  uncorrectable_sum;
  logic [63:0] merged;

  assign corrected_sum     = {1'b0, s3_word[47:32]} + {1'b0, s3_payload[15:0]};
  assign uncorrectable_sum = {1'b0, s3_word[31:24]} + {1'b0, s3_payload[23:16]};

  always_comb begin
    merged = s3_word;
    case (s3_kind)
      KIND_UPDATE: begin
        merged[63:48] = s3_word[63:48] + 16'd1;
        merged[47:32] = corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
        merged[31:24] = uncorrectable_sum[8] ? 8'hFF : uncorrectable_sum[7:0];
      end
      KIND_WRITE: begin
        merged[23:0] = {5'd0, s3_payload[18:0]};
      end
      KIND_CLEAR: begin
        merged[63:24] = 40'd0;
      end
      default: begin
        merged = s3_word;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_write <= 1'b0;
      s4_port  <= 2'd0;
      s4_onu   <= 8'd0;
    end else begin
      s4_write <= s3_merge;
      s4_port  <= s3_port;
      s4_onu   <= s3_onu;
    end
  end

  always_ff @(posedge clk) begin
    s4_word <= merged;
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  assign lookup_done    = s3_valid && s3_kind == KIND_LOOKUP;
  assign lookup_eqd     = s3_word[16:0];
  assign lookup_profile = s3_word[18:17];

  assign cmd_done = s3_valid && (s3_kind == KIND_READ || s3_kind == KIND_WRITE || s3_kind == KIND_CLEAR);
  assign cmd_data = s3_word;

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ctx_ce[p]    = sweeping || (s4_write && s4_port == 2'(p)) || (s1_valid && s1_port == 2'(p));
      ctx_we[p]    = sweeping || (s4_write && s4_port == 2'(p));
      ctx_addr[p]  = sweeping ? sweep_addr : ((s4_write && s4_port == 2'(p)) ? s4_onu : s1_onu);
      ctx_wdata[p] = sweeping ? 64'd0 : s4_word;
    end
  end

endmodule
