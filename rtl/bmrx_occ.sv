// -----------------------------------------------------------------------------
// bmrx_occ.sv  On-chip clock controller for scan capture
// -----------------------------------------------------------------------------
module bmrx_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic pulse_en,
  input  logic pulse_double,
  output logic clk_out
);

  logic       scan_en_sync;
  logic [1:0] pulses_left_q;
  logic       pulse_enable;
  logic       pulse_clk;

  // ---------------------------------------------------------------------------
  // Pulse counter
  // ---------------------------------------------------------------------------
  bmrx_sync #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk   (func_clk),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  always_ff @(posedge func_clk) begin
    if (scan_en_sync) begin
      pulses_left_q <= !pulse_en ? 2'd0 : pulse_double ? 2'd2 : 2'd1;
    end else if (pulses_left_q != 2'd0) begin
      pulses_left_q <= pulses_left_q - 2'd1;
    end
  end

  assign pulse_enable = !scan_en_sync && pulses_left_q != 2'd0;

  bmrx_clock_gate u_pulse_gate (
    .clk         (func_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gclk        (pulse_clk)
  );

  // ---------------------------------------------------------------------------
  // Mode select
  // ---------------------------------------------------------------------------
  // test_mode picks the functional clock or the test clocks glitch-free, and
  // scan_en picks scan_clk (shift) or the pulse gate's output (capture) at the
  // same output gate, so each mode's clock passes one gate to the tree.
  bmrx_occ_mux u_mode_mux (
    .func_clk  (func_clk),
    .pulse_clk (pulse_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .select    (test_mode),
    .clk_out   (clk_out)
  );

endmodule
