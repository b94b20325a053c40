// -----------------------------------------------------------------------------
// bmrx_frame_sync.sv  Frame-start toggle receiver in clk_rx
// -----------------------------------------------------------------------------
module bmrx_frame_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic frame_start,
  output logic ready
);

  logic       toggle_sync;
  logic       last_q;
  logic [1:0] settle_q;

  bmrx_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  // The last-value flop follows the synchronizer during the settle window, so
  // a toggle left high by the source is not taken as a frame start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q      <= 1'b0;
      settle_q    <= 2'd0;
      ready       <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      last_q      <= toggle_sync;
      frame_start <= ready && toggle_sync != last_q;
      if (!ready) begin
        settle_q <= settle_q + 2'd1;
      end
      if (settle_q == 2'd3) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
