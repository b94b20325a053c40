// -----------------------------------------------------------------------------
// bmrx_occ_mux.sv  Clock controller output mux: functional, pulse and scan clock
// -----------------------------------------------------------------------------
// The glitch-free mux of bmrx_clock_mux, with its test side split in two at
// the output gate. The test clock (scan_clk during shift, the pulse gate's
// output during capture) still clocks the test side's enable flops, but the
// clock that reaches the tree passes one gate in every mode: the pulse clock
// no longer passes the test select ahead of the output gate.
//
//   clk_out = func_clk & enable0_q
//           | pulse_clk & enable1_q & !scan_en
//           | scan_clk  & enable1_q &  scan_en
//
// which is the function of bmrx_clock_mux (clk0 = func_clk, clk1 = test_clk)
// with test_clk = scan_en ? scan_clk : pulse_clk.
module bmrx_occ_mux (
  input  logic func_clk,
  input  logic pulse_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic select,
  output logic clk_out
);

  logic scan_en_n;
  logic test_clk;
  logic arm0_q;
  logic enable0_q;
  logic arm1_q;
  logic enable1_q;
  logic pulse_enable;
  logic shift_enable;

  // ---------------------------------------------------------------------------
  // Test clock for the test side's enable flops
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
  // Enable flops, as in bmrx_clock_mux
  // ---------------------------------------------------------------------------
  // Each side's enable is cleared asynchronously while the other side is
  // selected, so the mux comes up from any power-up state even when the
  // unselected clock is stopped.

  // Functional side
  always_ff @(posedge func_clk or posedge select) begin
    if (select) begin
      arm0_q <= 1'b0;
    end else begin
      arm0_q <= 1'b1;
    end
  end

  always_ff @(negedge func_clk or posedge select) begin
    if (select) begin
      enable0_q <= 1'b0;
    end else begin
      enable0_q <= arm0_q;
    end
  end

  // Test side
  always_ff @(posedge test_clk or negedge select) begin
    if (!select) begin
      arm1_q <= 1'b0;
    end else begin
      arm1_q <= 1'b1;
    end
  end

  always_ff @(negedge test_clk or negedge select) begin
    if (!select) begin
      enable1_q <= 1'b0;
    end else begin
      enable1_q <= arm1_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output gate
  // ---------------------------------------------------------------------------
  // The test enable is split by scan_en. enable1_q moves on the test clock's
  // falling edge, which follows the falling edge of pulse_clk and scan_clk
  // through the test select, and scan_en moves only while both are low, so
  // neither enable moves, nor glitches, while its clock is high. The two ANDs
  // are off the clock path and left to synthesis.
  assign pulse_enable = enable1_q & scan_en_n;
  assign shift_enable = enable1_q & scan_en;

  AO222x2_ASAP7_75t_R u_gate (
    .A1 (func_clk),
    .A2 (enable0_q),
    .B1 (pulse_clk),
    .B2 (pulse_enable),
    .C1 (scan_clk),
    .C2 (shift_enable),
    .Y  (clk_out)
  );

endmodule
