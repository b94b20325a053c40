// -----------------------------------------------------------------------------
// bmrx_grant_fifo.sv  Grant FIFO from clk_core to clk_rx
// -----------------------------------------------------------------------------
module bmrx_grant_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_frame,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [1:0]   rd_waits,
  input  logic         rd_pop
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WORD0,
    FETCH_WORD1
  } fetch_t;

  function automatic logic [6:0] to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic        wr_up_q;
  logic        wr_full_q;
  logic        second_pending_q;
  logic [63:0] second_word_q;
  logic [6:0]  wr_bin_q;
  logic [6:0]  wr_gray_q;
  logic [6:0]  wr_bin_next;
  logic [6:0]  rd_gray_sync;
  logic        accept;
  logic        ram_we;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;

  logic [6:0]  rd_bin_q;
  logic [6:0]  rd_gray_q;
  logic [6:0]  wr_gray_sync;
  logic [6:0]  wr_bin_sync;
  logic [6:0]  level;
  logic [6:0]  waiting_q [3];
  fetch_t      fetch_q;
  logic        fetch_start;
  logic        ram_re;
  logic [6:0]  ram_raddr;
  logic [63:0] ram_rdata;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  // A grant is written as two SRAM words in consecutive cycles, and the
  // pointer moves only after the second, so the reader never sees half.
  bmrx_sync #(
    .WIDTH (7)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign wr_ready    = wr_up_q && !second_pending_q && !wr_full_q;
  assign accept      = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin_q + {6'd0, second_pending_q};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_up_q          <= 1'b0;
      wr_full_q        <= 1'b0;
      second_pending_q <= 1'b0;
      wr_bin_q         <= 7'd0;
      wr_gray_q        <= 7'd0;
    end else begin
      wr_up_q          <= 1'b1;
      wr_full_q        <= to_gray(wr_bin_next) == {~rd_gray_sync[6:5], rd_gray_sync[4:0]};
      second_pending_q <= accept;
      wr_bin_q         <= wr_bin_next;
      wr_gray_q        <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (accept) begin
      second_word_q <= wr_data[127:64];
    end
  end

  assign ram_we    = accept || second_pending_q;
  assign ram_waddr = {wr_bin_q[5:0], second_pending_q};
  assign ram_wdata = second_pending_q ? second_word_q : wr_data[63:0];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  bmrx_tpram_128x64 u_ram (
    .wclk  (wr_clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .rclk  (rd_clk),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rdata (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  bmrx_sync #(
    .WIDTH (7)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  // Head prefetch
  assign fetch_start = !rd_valid && fetch_q == FETCH_IDLE && rd_gray_q != wr_gray_sync;
  assign ram_re      = fetch_start || fetch_q == FETCH_WORD0;
  assign ram_raddr   = {rd_bin_q[5:0], fetch_q == FETCH_WORD0};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      fetch_q <= FETCH_IDLE;
    end else begin
      case (fetch_q)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_q <= FETCH_WORD0;
          end
        end
        FETCH_WORD0: begin
          fetch_q <= FETCH_WORD1;
        end
        default: begin
          fetch_q <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch_q == FETCH_WORD0) begin
      rd_data[63:0] <= ram_rdata;
    end
    if (fetch_q == FETCH_WORD1) begin
      rd_data[127:64] <= ram_rdata;
    end
  end

  // The head slot stays counted as used until it is popped
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid  <= 1'b0;
      rd_bin_q  <= 7'd0;
      rd_gray_q <= 7'd0;
    end else if (rd_pop) begin
      rd_valid  <= 1'b0;
      rd_bin_q  <= rd_bin_q + 7'd1;
      rd_gray_q <= to_gray(rd_bin_q + 7'd1);
    end else if (fetch_q == FETCH_WORD1) begin
      rd_valid  <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame starts waited
  // ---------------------------------------------------------------------------
  // waiting_q[0] counts the grants, from the head on, that were in the FIFO
  // (past the write pointer's synchronizer) at the last frame start, and
  // waiting_q[1] and waiting_q[2] those of the two frame starts before. The
  // lane learns from them what the 2-bit frame tag cannot tell, how many of
  // the last three frame starts its head grant waited through.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      wr_bin_sync[i] = ^(wr_gray_sync >> i);
    end
  end

  assign level = wr_bin_sync - rd_bin_q;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      for (int i = 0; i < 3; i++) begin
        waiting_q[i] <= 7'd0;
      end
    end else if (rd_frame) begin
      waiting_q[0] <= level - {6'd0, rd_pop};
      for (int i = 1; i < 3; i++) begin
        waiting_q[i] <= waiting_q[i-1] - {6'd0, rd_pop && waiting_q[i-1] != 7'd0};
      end
    end else if (rd_pop) begin
      for (int i = 0; i < 3; i++) begin
        if (waiting_q[i] != 7'd0) begin
          waiting_q[i] <= waiting_q[i] - 7'd1;
        end
      end
    end
  end

  always_comb begin
    if (waiting_q[2] != 7'd0) begin
      rd_waits = 2'd3;
    end else if (waiting_q[1] != 7'd0) begin
      rd_waits = 2'd2;
    end else if (waiting_q[0] != 7'd0) begin
      rd_waits = 2'd1;
    end else begin
      rd_waits = 2'd0;
    end
  end

endmodule
