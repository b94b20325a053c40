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
  logic       scan_en_n;
  logic       test_clk;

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
  // Test clock select
  // ---------------------------------------------------------------------------
  // A plain AND-OR on scan_en is safe here because scan_en changes only while
  // scan_clk is low and the pulse gate is closed.
  INVx1_ASAP7_75t_R u_scan_en_inv (
    .A (scan_en),
    .Y (scan_en_n)
  );

  AO22x2_ASAP7_75t_R u_test_select (
    .A1 (scan_en),
    .A2 (scan_clk),
    .B1 (scan_en_n),
    .B2 (pulse_clk),
    .Y  (test_clk)
  );

  // ---------------------------------------------------------------------------
  // Mode select
  // ---------------------------------------------------------------------------
  bmrx_clock_mux u_mode_mux (
    .clk0    (func_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
