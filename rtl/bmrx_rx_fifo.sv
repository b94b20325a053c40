// -----------------------------------------------------------------------------
// bmrx_rx_fifo.sv  Lane word FIFO from clk_rx to clk_core
// -----------------------------------------------------------------------------
module bmrx_rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        push,
  input  logic [17:0] wdata,
  output logic        full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        valid,
  output logic [17:0] rdata,
  input  logic        pop,
  input  logic        test_en
);

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [4:0]  wr_bin_q;
  logic [4:0]  wr_gray_q;
  logic [4:0]  wr_bin_next;
  logic [4:0]  rd_gray_sync;
  logic [4:0]  rd_bin_q;
  logic [4:0]  rd_gray_q;
  logic [4:0]  wr_gray_sync;
  logic        load;
  logic [17:0] store_rdata;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  bmrx_sync #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign wr_bin_next = wr_bin_q + {4'd0, push};

  // Full is registered from the next pointer, so the lane sees it without a
  // combinational path through the pointer logic.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= 5'd0;
      wr_gray_q <= 5'd0;
      full      <= 1'b0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
      full      <= to_gray(wr_bin_next) == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Rows are read on rd_clk without a register of their own. A row is
  // written before its pointer is synchronized, so it is stable when read.
  bmrx_regfile #(
    .WIDTH (18),
    .DEPTH (16)
  ) u_store (
    .clk     (wr_clk),
    .test_en (test_en),
    .we      (push),
    .waddr   (wr_bin_q[3:0]),
    .wdata   (wdata),
    .raddr   (rd_bin_q[3:0]),
    .rdata   (store_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  bmrx_sync #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign load = rd_gray_q != wr_gray_sync && (!valid || pop);

  always_ff @(posedge rd_clk) begin
    if (load) begin
      rdata <= store_rdata;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= 5'd0;
      rd_gray_q <= 5'd0;
      valid     <= 1'b0;
    end else if (load) begin
      rd_bin_q  <= rd_bin_q + 5'd1;
      rd_gray_q <= to_gray(rd_bin_q + 5'd1);
      valid     <= 1'b1;
    end else if (pop) begin
      valid     <= 1'b0;
    end
  end

endmodule
