// -----------------------------------------------------------------------------
// bmrx_formatter.sv  MAC words, sideband and per-burst counts
// -----------------------------------------------------------------------------
module bmrx_formatter (
  input  logic        clk,
  input  logic        rst_n,

  // Stream from bmrx_fec_in
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [1:0]  word_kind,
  input  logic [1:0]  word_port,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_status,
  input  logic        word_last,
  input  logic [4:0]  word_symbols,

  // MAC
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [63:0] mac_data,
  output logic [23:0] mac_sideband,

  // Context update
  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [1:0]  upd_port,
  output logic [7:0]  upd_onu,
  output logic [15:0] upd_corrected,
  output logic [7:0]  upd_uncorrectable,

  // Status pulses
  output logic [3:0]  burst_done,
  output logic [3:0]  late,
  output logic [3:0]  lost,
  output logic        released
);

  localparam logic [1:0] KIND_HEADER  = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  localparam logic [1:0] WORD_CORRECTED     = 2'd1;
  localparam logic [1:0] WORD_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] WORD_RELEASED      = 2'd3;

  function automatic logic [7:0] add_saturate8(input logic [7:0] count, input logic [7:0] increment);
    logic [8:0] sum;
    sum           = {1'b0, count} + {1'b0, increment};
    add_saturate8 = sum[8] ? 8'hff : sum[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Per-port burst state
  // ---------------------------------------------------------------------------
  logic [3:0][7:0]  burst_onu;
  logic [3:0]       burst_fec;
  logic [3:0][12:0] burst_length;
  logic [3:0][12:0] delivered;
  logic [3:0][7:0]  codewords_corrected;
  logic [3:0][7:0]  codewords_uncorrectable;
  logic [3:0][7:0]  codewords_released;
  logic [3:0][14:0] symbols_corrected;

  // ---------------------------------------------------------------------------
  // Word build
  // ---------------------------------------------------------------------------
  logic        skid_valid;
  logic        accept;
  logic [2:0]  lane_status;
  logic        received;
  logic        corrupted;
  logic [63:0] build_data;
  logic [23:0] build_sideband;
  logic [12:0] port_delivered;

  // Hold a trailer while the previous context update is outstanding
  assign word_ready     = !skid_valid && !(word_kind == KIND_TRAILER && upd_valid);
  assign accept         = word_valid && word_ready;
  assign port_delivered = delivered[word_port];
  assign lane_status    = word_data[50:48];
  assign received       = lane_status == 3'd0 || lane_status == 3'd4 || lane_status == 3'd5;
  assign corrupted      = lane_status != 3'd0 || port_delivered != burst_length[word_port];

  always_comb begin
    case (word_kind)
      KIND_HEADER: begin
        build_data = {word_data[53:40], word_data[39:32], word_port, word_data[31:19], word_data[54],
                      word_data[16:0], word_data[18:17], 2'd0, 5'd0};
        build_sideband = {KIND_HEADER, word_port, word_data[39:32], word_data[54], 3'd0, 8'd0};
      end
      KIND_TRAILER: begin
        build_data = {port_delivered, lane_status, corrupted, word_data[46], word_data[45:39],
                      codewords_corrected[word_port], codewords_uncorrectable[word_port],
                      codewords_released[word_port], symbols_corrected[word_port]};
        build_sideband = {KIND_TRAILER, word_port, burst_onu[word_port], burst_fec[word_port], 3'd0, 8'd0};
      end
      default: begin
        build_data = word_data;
        build_sideband = {KIND_PAYLOAD, word_port, burst_onu[word_port], burst_fec[word_port],
                          word_status == WORD_CORRECTED, word_status == WORD_UNCORRECTABLE,
                          word_status == WORD_RELEASED, port_delivered[7:0]};
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [15:0] symbols_sum;

  assign symbols_sum = {1'b0, symbols_corrected[word_port]} + {11'd0, word_symbols};

  always_ff @(posedge clk) begin
    if (accept && word_kind == KIND_HEADER) begin
      burst_onu[word_port]               <= word_data[39:32];
      burst_fec[word_port]               <= word_data[54];
      burst_length[word_port]            <= word_data[31:19];
      delivered[word_port]               <= 13'd0;
      codewords_corrected[word_port]     <= 8'd0;
      codewords_uncorrectable[word_port] <= 8'd0;
      codewords_released[word_port]      <= 8'd0;
      symbols_corrected[word_port]       <= 15'd0;
    end

    if (accept && word_kind == KIND_PAYLOAD) begin
      if (port_delivered != 13'h1fff) begin
        delivered[word_port] <= port_delivered + 13'd1;
      end
      if (word_last) begin
        case (word_status)
          WORD_CORRECTED: begin
            codewords_corrected[word_port] <= add_saturate8(codewords_corrected[word_port], 8'd1);
            symbols_corrected[word_port]   <= symbols_sum[15] ? 15'h7fff : symbols_sum[14:0];
          end
          WORD_UNCORRECTABLE: begin
            codewords_uncorrectable[word_port] <= add_saturate8(codewords_uncorrectable[word_port], 8'd1);
          end
          WORD_RELEASED: begin
            codewords_released[word_port] <= add_saturate8(codewords_released[word_port], 8'd1);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context update and status pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid  <= 1'b0;
      burst_done <= 4'd0;
      late       <= 4'd0;
      lost       <= 4'd0;
      released   <= 1'b0;
    end else begin
      burst_done <= 4'd0;
      late       <= 4'd0;
      lost       <= 4'd0;
      released   <= accept && word_kind == KIND_PAYLOAD && word_last && word_status == WORD_RELEASED;
      if (upd_ready) begin
        upd_valid <= 1'b0;
      end
      if (accept && word_kind == KIND_TRAILER) begin
        if (received) begin
          upd_valid <= 1'b1;
          burst_done[word_port] <= 1'b1;
        end
        if (lane_status == 3'd1) begin
          lost[word_port] <= 1'b1;
        end
        if (lane_status == 3'd2) begin
          late[word_port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && word_kind == KIND_TRAILER && received) begin
      upd_port          <= word_port;
      upd_onu           <= burst_onu[word_port];
      upd_corrected     <= {1'b0, symbols_corrected[word_port]};
      upd_uncorrectable <= add_saturate8(codewords_uncorrectable[word_port], codewords_released[word_port]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register with skid
  // ---------------------------------------------------------------------------
  logic [63:0] skid_data;
  logic [23:0] skid_sideband;
  logic        output_free;

  assign output_free = !mac_valid || mac_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      mac_valid  <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        mac_data     <= skid_data;
        mac_sideband <= skid_sideband;
      end else if (accept) begin
        mac_data     <= build_data;
        mac_sideband <= build_sideband;
      end
    end else if (accept) begin
      skid_data     <= build_data;
      skid_sideband <= build_sideband;
    end
  end

endmodule
